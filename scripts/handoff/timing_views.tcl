# Parasitics and timing model of a routed level at one corner
# Run once a corner: with several loaded, every timing model gets the slow
# corner's clock-to-output.

set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
define_corners $corner
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $liberty
}
read_db $::env(HANDOFF_ODB)

# Flow constraints without the input driving cells, which write_timing_model
# would otherwise count into every arc from an input, the clock port's too
set stream [open $::env(HANDOFF_FLOW_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set sdc [file join [pwd] ${design}_${corner}_model.sdc]
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $stream
source $::env(HANDOFF_STRICT)
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics as the flows' views and sign-off extract them, with this corner's
# capacitance scale (flow/jbr_link/extract.tcl)
source $::env(HANDOFF_EXTRACT)
::link_extract_nominal $::env(HANDOFF_RCX_RULES) [file join [pwd] ${design}_${corner}_nominal.spef]
set spef $::env(HANDOFF_OUT)/spef/${design}_$corner.spef
::link_extract_scaled [file join [pwd] ${design}_${corner}_nominal.spef] $spef $corner
read_spef $spef

# Timing model
set_clock_latency -source 0 [all_clocks]
set lib $::env(HANDOFF_OUT)/lib/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $lib
puts "handoff: wrote $spef and $lib"
