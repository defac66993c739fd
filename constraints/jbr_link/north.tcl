# North pins: parameters, framing strobes, status, reset and scan

# Between the levels a register-to-register path gets 4.0 ns on the sending level
# and 2.5 ns on the receiving one. The receiving level assumes data can change
# 0.3 ns before the mean clock edge and repairs its own hold.
set sending 4.0
set receiving 2.5
set early_change 0.3
set outside [at_mean_arrival link_clk]

set control [get_ports {cfg_* lemc_start lmfc_start sync_n}]
set_input_delay {*}$outside -max [expr {$link_period - $receiving}] $control
set_input_delay {*}$outside -min [expr {-$early_change}] $control

set status [get_ports sts_*]
set_output_delay {*}$outside -max [expr {$link_period - $sending}] $status
set_output_delay {*}$outside -min $early_change $status

# Reset from the top's synchronizer, 2.5 ns there and 4.0 ns here for the reset tree.
# The flow times the scan controls alike.
set trees {}
if {$mode ne "shift"} {
  lappend trees link_rst_n
}
if {$mode eq "flow"} {
  lappend trees scan_en scan_mode
}
if {[llength $trees]} {
  set_input_delay {*}$outside -max [expr {$link_period - 4.0}] [get_ports $trees]
  set_input_delay {*}$outside -min [expr {-$early_change}] [get_ports $trees]
}

# Scan data takes the north budgets in the flow and in func. In shift the tester and the top take half the period.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
if {$mode ne "shift"} {
  set_input_delay {*}$outside -max [expr {$link_period - $receiving}] $scan_in
  set_input_delay {*}$outside -min [expr {-$early_change}] $scan_in
  set_output_delay {*}$outside -max [expr {$link_period - $sending}] $scan_out
  set_output_delay {*}$outside -min $early_change $scan_out
} else {
  set_input_delay {*}$outside -max [expr {$link_period / 2}] $scan_in
  set_input_delay {*}$outside -min 0.0 $scan_in
  set_output_delay {*}$outside -max [expr {$link_period / 2}] $scan_out
  set_output_delay {*}$outside -min 0.0 $scan_out
}

# Scan data carries no function in func. scan_en is held at 0 there, so every
# scan flop has SCE low and Q follows D alone. scan_in reaches only SCD pins,
# so a late bit changes no Q, and scan_out is sampled by the tester in shift
# alone. Setup from scan_in and to scan_out is therefore false in func, which
# the top does alike. Hold stays, and shift mode times every scan path for
# setup and hold at both corners.
if {$mode eq "func"} {
  set_false_path -setup -from $scan_in
  # scan_out, as above: read by the tester in shift only
  set_false_path -setup -to $scan_out
}
