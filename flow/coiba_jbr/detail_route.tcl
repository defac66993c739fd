# Spine nets before detailed routing
# The spine, its repeaters and the taps are dont_touch so that repair leaves them
# alone. Antenna repair after detailed routing must be able to put a diode on
# them (ODB-0373 otherwise), and no repair follows it, so the flag goes here.
set block [ord::get_db_block]
set freed 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr freed
  }
}
utl::info FLW 960 "Freed $freed dont_touch nets for antenna repair."
