# jbr_link before global routing: layer capacities, trunk layers and pin diodes

# Most pin access and short wiring is on Metal2 and Metal3. Leaving room there
# roughly halves detailed routing at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The clock range applies to clock nets that drive no register, which are the trunk nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(LINK_TRUNK_LAYERS)

# Pin diodes
# The partition's abstract carries no antenna values, so the top's router
# cannot see what its wires add to the gates behind the pins. A diode on every
# input, beside its first load, protects those gates.
source [file join [file dirname [file normalize [info script]]] diode.tcl]
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(LINK_PIN_DIODE)]
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  set load NULL
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      set load [$iterm getInst]
      break
    }
  }
  if { $load == "NULL" } {
    continue
  }
  ::link_add_diode $block $diode pin_diode_$count $net {*}[$load getLocation]
  incr count
}
utl::info FLW 970 "Placed $count diodes at the partition's inputs."

# SRAM diodes
# The kit's antenna deck, run with a gate counted as protected only where a
# diode stands on its net, found two gates inside the south SRAMs over its
# ratio of 200 on layout r26 (219.6 and 228.8), on read-address nets of 200 to
# 400 um that reach both SRAMs of a lane (run r28). The flow's check_antennas
# and the kit's deck as installed pass both. Each SRAM input net whose pins
# span more than LINK_SRAM_DIODE_SPAN um (width plus height of their box) gets
# a diode beside each of its SRAM pins, just outside the pin edge. One diode a
# net, beside the north SRAM's pin, left three gates in a south SRAM over 200
# (200.8 to 223.1, run r29): the Metal2 down to the south pin met that diode
# and the driver only on a higher metal.
set span_limit [expr {round($::env(LINK_SRAM_DIODE_SPAN) * [$block getDbUnitsPerMicron])}]
set height [[$diode getSite] getHeight]
set sram_count 0
set spans [dict create]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [$inst getName]
  }
}
foreach name [lsort $srams] {
  set sram [$block findInst $name]
  set macro [$sram getBBox]
  set pins {}
  foreach iterm [$sram getITerms] {
    lappend pins [list [[$iterm getMTerm] getName] $iterm]
  }
  foreach pair [lsort -index 0 $pins] {
    set iterm [lindex $pair 1]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$iterm getIoType] != "INPUT" } {
      continue
    }
    if { ![dict exists $spans [$net getName]] } {
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        set box [$other getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      dict set spans [$net getName] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    if { [dict get $spans [$net getName]] <= $span_limit } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMax] >= [$macro yMax] } {
      set y [expr {[$macro yMax] + $height}]
    } else {
      set y [expr {[$macro yMin] - 2 * $height}]
    }
    ::link_add_diode $block $diode sram_diode_$sram_count $net [$pin xMin] $y
    incr sram_count
  }
}
utl::info FLW 916 "Placed $sram_count diodes beside SRAM pins, one for each SRAM pin of a net that spans more than $::env(LINK_SRAM_DIODE_SPAN) um."
global_connect
detailed_placement
check_placement -verbose
