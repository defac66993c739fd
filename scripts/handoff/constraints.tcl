# One mode's constraints at one corner, written out standing alone

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $liberty
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Project constraints, strict, with the tree built
source $::env(HANDOFF_STRICT)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set raw $::env(HANDOFF_OUT).raw
write_sdc -no_timestamp -digits 4 $raw

# Port delays
# at_mean_arrival gives each port delay a reference pin, the register nearest the
# clock's mean arrival. We add that mean (mean_clock_arrival, at this corner) to
# input delays and take it from output delays instead, so that every delay counts
# from the ideal clock edge and the file needs no helper and no pin of the tree.
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
}
set stream [open $raw]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set resolved 0
set written {}
foreach line $lines {
  set pattern {^set_(input|output)_delay (\S+) (.*?) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
  if { [regexp $pattern $line -> direction delay before after] } {
    if { ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock] } {
      error "no clock in: $line"
    }
    set mean [dict get $means $clock]
    if { $direction == "input" } {
      set delay [expr {$delay + $mean}]
    } else {
      set delay [expr {$delay - $mean}]
    }
    set line [format "set_%s_delay %.4f %s%s" $direction $delay $before $after]
    incr resolved
  }
  lappend written $line
}

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "# $::env(HANDOFF_DESIGN), $::env(HANDOFF_MODE) mode at the $corner corner, from $::env(HANDOFF_SDC_NAME)"
puts $stream "# Port delays count from the ideal clock edge. They include each clock's mean arrival"
puts $stream "# at the registers on the final layout at this corner:"
dict for {name mean} $means {
  puts $stream [format "#   %s %.4f ns" $name $mean]
}
puts $stream [join $written "\n"]
close $stream
file delete $raw
puts "handoff: $::env(HANDOFF_OUT): $resolved port delays resolved, means $means"
