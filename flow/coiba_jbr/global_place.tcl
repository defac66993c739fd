# coiba_jbr after global placement: scan chains and their tails, the strip's
# branch of each partition feed, then the checks that stop the flow

set link_flow $::env(PROJECT_ROOT)/flow/jbr_link

# The top's logic into the strip
# Global placement ends with some overlap, and it leaves cells over the
# partitions, most of them drawn towards the north pins of u_link1 to u_link3.
# Detailed placement would put each in the nearest rows, which are a channel
# for the cells over a partition's southern half. The strip holds the top's
# logic, and the channels are for the drops, the taps and the spine's
# repeaters, so each cell that global placement left south of the strip is
# moved straight north onto the strip's first row, where detailed placement
# spreads it. Only synthesized cells are placed here: the buffers that repair
# adds later may still sit in a channel, on the drop that they drive.
set block [ord::get_db_block]
set strip_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" || [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $strip_bottom } {
    $inst setLocation $x $strip_bottom
    incr moved
  }
}
utl::info FLW 979 "$moved cells moved from south of the strip onto its first row."

source $link_flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/coiba_jbr/scan_tail.tcl

# Strip branches of the partition feeds
# Each feed chain (corridor.tcl) must start at the root of its net, so that the
# partitions see one buffer a band. Global placement may have buffered the root
# since, and scan stitching has put every scan enable on it, so the first feed
# is moved back to the root and the strip's loads get a buffer of their own
# there, under which repair_design builds the strip's tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
estimate_parasitics -placement

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

foreach pin {link_rst_n scan_en scan_mode} {
  set feed [$block findInst ${pin}_feed0]
  set net [[$feed findITerm A] getNet]
  while { 1 } {
    set source [driver $net]
    if { $source == "NULL" || ![string match sg13g2_buf* [[$source getMaster] getName]] ||
         [string match input* [$source getName]] } {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  $net setDoNotTouch 0
  set input [$feed findITerm A]
  if { [$input getNet] != $net } {
    $input disconnect
    $input connect $net
  }

  set loads {}
  foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if { [get_full_name $load] != "${pin}_feed0/A" } {
      lappend loads $load
    }
  }
  lassign [$feed getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 10 * $row_height}]] \
    -buffer_name ${pin}_strip
  $net setDoNotTouch 1
  utl::info FLW 944 "$pin: feeds and [llength $loads] strip loads at the root net [$net getName]."
}

source $link_flow/place_checks.tcl
