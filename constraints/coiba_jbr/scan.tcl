# Scan ports

# Each chain shifts on one clock, which is found from the registers at its ends,
# because the chains are stitched after synthesis. Chains into the partitions and
# ports that reach no register yet take link_clk.
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    if {[catch {get_cells -of_objects $end} cell]} continue
    foreach pin [get_pins -of_objects $cell] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} {
        return [get_property [lindex $clocks 0] name]
      }
    }
  }
  return link_clk
}

# Scan data takes the pad budget in func and a quarter of the period at the tester in shift.
set chains {}
foreach port [get_ports {scan_in* scan_out*}] {
  dict lappend chains [chain_clock $port] $port
}
dict for {clock ports} $chains {
  set outside [at_mean_arrival $clock]
  set budget [expr {$mode eq "shift" ? [get_property [get_clocks $clock] period] / 4 : 4.1}]
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Scan data carries no function in func. scan_en is held at 0 there, so every
# scan flop has SCE low and Q follows D alone. A scan_in bit reaches only SCD
# pins, at this level and in the partitions, so a late one changes no Q, and
# scan_out is sampled by the tester in shift alone. Setup from scan_in and to
# scan_out is therefore false in func. Hold stays, and shift mode times every
# scan path for setup and hold at both corners on the same clock trees.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  # scan_out, as above: read by the tester in shift only
  set_false_path -setup -to [get_ports scan_out*]
}
