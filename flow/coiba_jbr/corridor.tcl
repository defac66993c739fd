# Buffers down the clock corridor of coiba_jbr: the link_clk spine, and the
# feeds of the partitions' reset and scan pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set half_width [expr {round($::env(LINK_CORRIDOR_WIDTH) / 2.0 * $dbu)}]
set corridor_x [expr {[$core xMin] + round($::env(LINK_CORRIDOR_X) * $dbu)}]

set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "jbr_link" } {
    lappend names [$inst getName]
  }
}
set links {}
foreach name [lsort -dictionary $names] {
  lappend links [$block findInst $name]
}

# Row at a height, for the orientation that a cell placed there must take
proc row_at { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $y } {
      return $row
    }
  }
  utl::error FLW 940 "No row at y = [expr {$y / 1000.0}] um."
}

# A buffer fixed on the row at y, from x (dbu) snapped to the row's sites
proc fixed_buffer { name cell x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set row [row_at $y]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + ($x - $origin) / $site * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

set row_height [[[row_at [$core yMin]] getSite] getHeight]
set top_row [expr {[$core yMax] - $row_height}]
set buf16_width [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]
set buf8_width [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]
set site_width [[[row_at [$core yMin]] getSite] getWidth]
set west [expr {$corridor_x - $half_width - 2 * $site_width}]
set east [expr {$corridor_x + $half_width + 2 * $site_width}]

# The row on a partition's north edge is cut, so the buffers for a partition sit
# in the second row above it: in the strip for u_link0, in the channel above the
# others.
proc feed_row { link row_height } {
  return [expr {[[$link getBBox] yMax] + $row_height}]
}

# link_clk spine
# The root buffer sits under the link_clk pin and drives the trunk down the
# corridor. One tap above each partition drives its link_clk pin, and the strip
# root takes the top's own registers, for the tree builder.
set clock [[$block findBTerm link_clk] getNet]
set root [fixed_buffer link_clk_root sg13g2_buf_16 [expr {$west - $buf16_width}] $top_row]
set spine [odb::dbNet_create $block link_clk_spine]
connect $root A $clock
connect $root X $spine

set index 0
foreach link $links {
  set tap [fixed_buffer link_clk_tap$index sg13g2_buf_8 [expr {$west - $buf8_width}] [feed_row $link $row_height]]
  set net [odb::dbNet_create $block link_clk_tap$index]
  connect $tap A $spine
  connect $tap X $net
  connect $link link_clk $net
  incr index
}

set strip_root [fixed_buffer link_clk_strip sg13g2_buf_8 $east $top_row]
set strip [odb::dbNet_create $block link_clk_strip]
connect $strip_root A $spine
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if { $inst != $root } {
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $strip
  }
}
connect $strip_root X $strip

# Trunk rule on the nets above the tree
if { [$block findNonDefaultRule clock_trunk] == "NULL" } {
  source $::env(TOP_CLOCK_NDR)
}
foreach name {link_clk link_clk_spine link_clk_tap0 link_clk_tap1 link_clk_tap2 link_clk_tap3} {
  assign_ndr -ndr clock_trunk -net $name
  [$block findNet $name] setDoNotTouch 1
}
utl::info FLW 941 "link_clk spine: root, [llength $links] taps and the strip root placed."

# Reset and scan feeds
# link_rst_n, scan_en and scan_mode reach every partition at pins beside the
# corridor. Each gets a chain of buffers down the corridor, one above each
# partition at the x of its pin, which drives that pin and the next buffer. The
# strip's own loads are split off after global placement (global_place.tcl).
# The feed nets are dont_touch, which keeps their buffers through placement,
# whose first step strips buffers. A dont_touch buffer would stop the resizer
# from buffering the net that drives it.
set feed_nets {}
foreach pin {link_rst_n scan_en scan_mode} {
  set net [[[lindex $links 0] findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 942 "[[lindex $links 0] getName]/$pin is not connected."
  }
  foreach link $links {
    if { [[$link findITerm $pin] getNet] != $net } {
      utl::error FLW 944 "[$link getName]/$pin is not on [$net getName]."
    }
  }
  # A root inside the design keeps its loads through global placement, so that
  # the first feed still hangs at the root when the strip's branch is split off.
  if { [llength [$net getBTerms]] == 0 } {
    lappend feed_nets $net
  }
  set index 0
  foreach link $links {
    set box [[$link findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $buf8_width / 2}]
    set feed [fixed_buffer ${pin}_feed$index sg13g2_buf_8 $x [feed_row $link $row_height]]
    set feed_net [odb::dbNet_create $block ${pin}_feed$index]
    connect $feed A $net
    connect $feed X $feed_net
    connect $link $pin $feed_net
    lappend feed_nets $feed_net
    set net $feed_net
    incr index
  }
  utl::info FLW 943 "$pin: [llength $links] feed buffers down the corridor."
}
foreach net $feed_nets {
  $net setDoNotTouch 1
}
