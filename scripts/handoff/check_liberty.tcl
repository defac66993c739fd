# A delivered timing model read by OpenSTA without a warning, with its cell and its corner's supply
# Run: sta -no_init -exit check_liberty.tcl, with HANDOFF_LIBERTY, HANDOFF_CELL
# and HANDOFF_VOLTAGE set

proc fail { message } {
  puts "LIBERTY FAIL: $::env(HANDOFF_LIBERTY): $message"
  exit 1
}

set file $::env(HANDOFF_LIBERTY)
if { ![file readable $file] } {
  fail "no such file"
}
sta::redirect_string_begin
set status [catch {read_liberty $file} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if { $status } {
  fail $message
}
set warnings [llength [regexp -all -inline -line {^Warning} $said]]
if { $warnings } {
  fail "$warnings warnings"
}

set cell [get_lib_cells -quiet */$::env(HANDOFF_CELL)]
if { [llength $cell] != 1 } {
  fail "no cell $::env(HANDOFF_CELL)"
}
set ports [llength [get_lib_pins -of_objects $cell]]
if { $ports == 0 } {
  fail "$::env(HANDOFF_CELL) has no pins"
}

# Corner: the nominal supply of the library
set stream [open $file]
set text [read $stream]
close $stream
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] } {
  fail "no nom_voltage"
}
if { abs($voltage - $::env(HANDOFF_VOLTAGE)) > 0.001 } {
  fail "nom_voltage $voltage V, the corner's supply is $::env(HANDOFF_VOLTAGE) V"
}
puts "LIBERTY PASS: $file: cell $::env(HANDOFF_CELL), $ports pins, $voltage V"
