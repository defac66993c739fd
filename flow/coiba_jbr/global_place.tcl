# coiba_jbr after global placement: scan chains and their tails, the strip's
# branch of each partition feed, then the checks that stop the flow

set link_flow $::env(PROJECT_ROOT)/flow/jbr_link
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
