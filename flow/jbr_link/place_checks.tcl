# Placement checks after global placement
# Each failure below stops the flow, since later steps would hide it.

set block [ord::get_db_block]
set failures 0

# Unconstrained endpoints
set report $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set stream [open $report]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s+\S+$} $line] } {
    incr unconstrained
  }
}
close $stream
if { $unconstrained > 0 } {
  utl::warn FLW 930 "$unconstrained unconstrained endpoints, listed in $report."
  incr failures
}

# Illegal macro placement
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    utl::warn FLW 931 "Macro $name is not fixed."
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 932 "Macro $name lies outside the core."
    incr failures
  }
  if { [$box xMin] % 5 != 0 || [$box yMin] % 5 != 0 } {
    utl::warn FLW 933 "Macro $name is off the manufacturing grid."
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::warn FLW 934 "Macro $name overlaps [$other getName]."
      incr failures
    }
  }
}

# Unconnected supplies, once the supply rules have reached the new buffers
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      utl::warn FLW 935 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    utl::warn FLW 936 "Supply net $net fails the grid check: $message"
    incr failures
  }
}

if { $failures > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 939 "$failures placement check failures."
}
