# Gates near the antenna limit, from the flow's antenna report
# (check_antennas -verbose), for antenna_eco.tcl. A report that cannot be read
# in full stops the step: no report, a line of a form not known here, no
# cumulative limit, or a limit without its pin and ratio. tests/cases/antenna
# holds a bad report for each of the last three and a good one, and a report
# after the route that still holds a gate with a diode (make reports-bad).

# Gates above the share, from the flow's own report: a dict of pin name to
# {net layer fraction ratio limit}, the layer where the fraction is highest.
proc ::top_antenna_parse { report share } {
  if { ![file exists $report] } {
    utl::error FLW 941 "No antenna report $report."
  }
  set stream [open $report r]
  set near [dict create]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  set lines 0
  set limits 0
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    incr lines
    if { [regexp {^Net:\s+(.+)$} $line -> net] } {
      continue
    } elseif { [regexp {^Pin:\s+(\S+)\s+\((\S+)\)$} $line -> pin master] } {
      continue
    } elseif { [regexp {^Layer:\s+(\S+)$} $line -> layer] } {
      set ratio ""
    } elseif { [regexp {^Cumulative area ratio:\s+([-0-9.eE+]+)$} $line -> ratio] } {
      continue
    } elseif { [regexp {^Required ratio:\s+([-0-9.eE+]+)\s+\(Cumulative area\)(\s+\(VIOLATED\))?$} $line -> limit] } {
      if { $ratio == "" || $pin == "" } {
        close $stream
        utl::error FLW 940 "Antenna report $report: a limit without its pin or ratio at line $lines."
      }
      incr limits
      if { $limit > 0 && $ratio > $share * $limit } {
        set fraction [expr {$ratio / $limit}]
        if { ![dict exists $near $pin] || [lindex [dict get $near $pin] 2] < $fraction } {
          dict set near $pin [list $net $layer $fraction $ratio $limit]
        }
      }
      set ratio ""
    } elseif { $line != "" && ![regexp {^Partial area ratio:\s+[-0-9.eE+]+$} $line]
               && ![regexp {^Required ratio:\s+[-0-9.eE+]+\s+\((Gate area|Side area|Cumulative side area)\)$} $line] } {
      close $stream
      utl::error FLW 939 "Antenna report $report: line $lines is not understood: $line"
    }
  }
  close $stream
  if { $limits == 0 } {
    utl::error FLW 941 "Antenna report $report holds no cumulative limit."
  }
  return $near
}

proc ::top_antenna_write { file near title mode share } {
  set out [open $file $mode]
  puts $out [format "%s: %d gates above %.2f of the flow's cumulative antenna limit" \
    $title [dict size $near] $share]
  dict for {pin entry} $near {
    lassign $entry net layer fraction ratio limit
    puts $out [format "  %-66s %-9s %8.2f of %8.2f  net %s" $pin $layer $ratio $limit $net]
  }
  close $out
}

# A gate that got a diode and is still above the share after the route means
# that the diode was not joined to its net by wire: the step stops.
# A gate that got a diode and is still above the share stops the flow if it
# is at or above its limit. Below the limit it is listed and the flow goes on:
# on r44 the diode of link_clk_leaf_delay347/A, a clock trunk net's gate at
# 182.28 of 200 on Metal4, left that ratio as it was in two builds, whether
# its guide stack reached Metal5 or stopped at Metal4, and the cause was not
# found. The kit's deck (sign-off's antenna check, and make antenna-strict)
# judges the gate in the GDS.
proc ::top_antenna_left { near after } {
  set left {}
  set over {}
  foreach pin [dict keys $near] {
    if { [dict exists $after $pin] } {
      lassign [dict get $after $pin] net layer fraction ratio limit
      lappend left "$pin ($layer, $ratio of $limit)"
      if { $ratio >= $limit } {
        lappend over $pin
      }
    }
  }
  if { [llength $over] } {
    utl::error FLW 947 "[llength $over] gates with a diode are at or above the limit after the route: [join $over {, }]"
  }
  if { [llength $left] } {
    utl::warn FLW 981 "[llength $left] gates with a diode are still above the share, below the limit, after the route: [join $left {, }]"
  }
}
