# Early views of jbr_link from the placed database, for the top's placement
# Run once for each corner, with only that corner loaded (CORNERS=slow, then
# CORNERS=fast): with several loaded, every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Timing model of the one loaded corner
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 950 "Write one corner a session, not $::env(CORNERS)."
}
set_clock_latency -source 0 [all_clocks]
set lib $::env(RESULTS_DIR)/jbr_link_$corner.lib
write_timing_model -scene $corner -library_name jbr_link_$corner $lib

# The placed partition has no clock tree yet, so the model's clock tree path runs
# through one unbuffered net to every register (16 ns at the slow corner). It is
# set to zero, an ideal clock like the top's own at placement. Views from the
# partition after its tree carry the real insertion delay.
set stream [open $lib]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $lib w]
set pending 0
foreach line $lines {
  if { [regexp {timing_type : (min|max)_clock_tree_path;} $line] } {
    set pending 2
  } elseif { $pending > 0 && [regsub {values\("[^"]*"\)} $line {values("0.0")} line] } {
    incr pending -1
  }
  puts $stream $line
}
close $stream

# Abstract
# Metal1 to Metal5 are blocked whole, since the partition's signals are not
# routed yet, except the clock corridor on Metal4, where the top's spine runs.
# TopMetal1 is blocked only at the supply straps, so that the top can route over
# the partition between them.
source [file dirname [info script]]/abstract_lef.tcl
set lef $::env(RESULTS_DIR)/jbr_link.lef
::link_write_abstract $lef
utl::info FLW 952 "Wrote $lef and jbr_link_$corner.lib."
