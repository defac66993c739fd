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
# at_mean_arrival gives each port delay a reference pin, the clock pin of the
# register nearest the clock's mean arrival, and the timer then counts the delay
# from that pin's late arrival for -max and its early arrival for -min. We add
# those arrivals at this corner to input delays and take them from output
# delays instead, so that every delay counts from the ideal clock edge, times
# exactly as the project's SDC does, and needs no helper and no pin of the tree.
set stream [open $raw]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set resolved 0
set references {}
set written {}
foreach line $lines {
  set pattern {^set_(input|output)_delay (\S+) (.*?) ?-reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
  if { ![regexp $pattern $line -> direction delay before pin after] } {
    lappend written $line
    continue
  }
  set edge [expr {[string match "*-clock_fall*" $line] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if { [string match "*-$side *" "$line "] } {
      lappend sides $side
    }
  }
  set split [expr {[llength $sides] == 0}]
  if { $split } {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
    dict set references $pin $side $arrival
    if { $direction == "input" } {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    set words "$before$after"
    if { $split } {
      set words "$before -$side$after"
    }
    lappend written [format "set_%s_delay %.4f %s" $direction $value [string trim $words]]
    incr resolved
  }
}
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
}

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "# $::env(HANDOFF_DESIGN), $::env(HANDOFF_MODE) mode at the $corner corner, from $::env(HANDOFF_SDC_NAME)"
puts $stream "# Port delays count from the ideal clock edge. Each includes the clock arrival, at this"
puts $stream "# corner, at the register that the project's SDC times it from (late for -max, early for -min):"
dict for {pin sides} $references {
  puts $stream [format "#   %s %s" $pin [join [lmap {side time} $sides {format "%s %.4f ns" $side $time}] ", "]]
}
puts $stream "# Mean clock arrival at the registers:"
dict for {name mean} $means {
  puts $stream [format "#   %s %.4f ns" $name $mean]
}
puts $stream [join $written "\n"]
close $stream
file delete $raw
puts "handoff: $::env(HANDOFF_OUT): $resolved port delays resolved from [dict size $references] reference pins"
