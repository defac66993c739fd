# Parasitics of a routed layout as sign-off extracts them
# The kit's pattern rules (the platform's RCX_RULES is the same file), the
# kit's via resistances in ohms a cut, which the technology LEF leaves out, and
# each corner's capacitance scale, written as the SPEF's C_UNIT. Used by the
# ECO stage (eco.tcl), the partition's and the top's views (views.tcl) and the
# hand-off's timing views (scripts/handoff/timing_views.tcl), so that timing
# models, SPEF and the flat timing check read what sign-off reads.

set ::link_extract_cuts  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::link_extract_scale {slow 1.12 typ 1.0 fast 0.88}

# Extracts the loaded database with RULES and writes NOMINAL (C_UNIT 1 PF).
# extract_parasitics rewrites every wire and leaves a file in the working
# folder: call it in a session that writes no database, in a folder of its own.
proc ::link_extract_nominal { rules nominal } {
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} $::link_extract_cuts {
    set found [$tech findLayer $layer]
    if { $found == "NULL" } {
      utl::error FLW 972 "No layer $layer for its via resistance."
    }
    $found setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $nominal
}

# Writes SPEF: NOMINAL with CORNER's capacitance scale in its C_UNIT
proc ::link_extract_scaled { nominal spef corner } {
  if { ![dict exists $::link_extract_scale $corner] } {
    utl::error FLW 973 "No capacitance scale for the corner $corner."
  }
  set scale [dict get $::link_extract_scale $corner]
  set in [open $nominal]
  set out [open $spef w]
  set units 0
  while { [gets $in line] >= 0 } {
    if { [string match {\*C_UNIT *} $line] } {
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $out $line
  }
  close $in
  close $out
  if { $units != 1 } {
    utl::error FLW 974 "$nominal has $units C_UNIT lines, not one."
  }
}
