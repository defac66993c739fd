# coiba_jbr after global placement: scan chains, partition feeds, then the
# checks that stop the flow

set link_flow $::env(PROJECT_ROOT)/flow/jbr_link
source $link_flow/scan_stitch.tcl

# Reset and scan controls into the partitions
# link_rst_n, scan_en and scan_mode reach every partition at pins beside the
# corridor. Each gets a chain of buffers down the corridor: one in the strip's
# lowest row for u_link0 and one in each channel for the partition below it,
# each driving its partition's pin and the next buffer. The strip's own loads
# stay on the original net, for repair_design to buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set links {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "jbr_link" } {
    lappend links $inst
  }
}
set links [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $links]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

foreach pin {link_rst_n scan_en scan_mode} {
  set net [[[lindex $links 0] findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 942 "[[lindex $links 0] getName]/$pin is not connected."
  }
  set net_name [$net getName]
  for {set k 0} {$k < [llength $links]} {incr k} {
    set loads {}
    foreach link [lrange $links $k end] {
      lappend loads [get_pins [$link getName]/$pin]
    }
    set link [lindex $links $k]
    set box [[$link findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$link getBBox] yMax] / double($dbu) + 1.5 * $row_height}]
    set name ${pin}_feed$k
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name $name
    set net_name [[[$link findITerm $pin] getNet] getName]
  }
  utl::info FLW 943 "$pin: [llength $links] feed buffers down the corridor."
}

source $link_flow/place_checks.tcl
