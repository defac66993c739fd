# Scan flops, sourced by both levels after the floorplan is made

set block [ord::get_db_block]

# The swap must come before the power grid, since scan_replace fails on a block with one.
scan_replace
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan
  } elseif { [string match sg13g2_df* $master] } {
    incr plain
  }
}
if { $plain > 0 } {
  utl::error FLW 903 "$plain flip-flops kept no scan equivalent after scan_replace."
}
utl::info FLW 904 "$scan scan flops."
