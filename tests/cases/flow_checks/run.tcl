# Each guard of the jbr_link flow, shown failing on one bad input
# Run from the project root on a globally placed partition:
#   openroad -exit -no_init tests/cases/flow_checks/run.tcl
# with LINK_CASE set to unmatched, unconstrained, macro or supply.

set results build/flow_link/results/ihp-sg13g2/jbr_link/base
set ::env(REPORTS_DIR) /tmp
set ::env(RESULTS_DIR) /tmp
set ::env(PROJECT_ROOT) [pwd]
proc orfs_write_db { path } {
  write_db $path
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_3_place_gp.odb
source flow/jbr_link/strict_sdc.tcl
set block [ord::get_db_block]

switch $::env(LINK_CASE) {
  unmatched {
    read_sdc $results/2_floorplan.sdc
    read_sdc tests/cases/flow_checks/unmatched.sdc
  }
  unconstrained {
    # The flow's SDC without the status outputs' delays
    set source [open $results/2_floorplan.sdc]
    set sdc [open /tmp/unconstrained.sdc w]
    while { [gets $source line] >= 0 } {
      if { ![string match "set_output_delay*sts_*" $line] } {
        puts $sdc $line
      }
    }
    close $source
    close $sdc
    read_sdc /tmp/unconstrained.sdc
  }
  macro {
    read_sdc $results/2_floorplan.sdc
    set srams [lsort [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]]
    [$block findInst [lindex $srams 1]] setPlacementStatus PLACED
    [$block findInst [lindex $srams 1]] setLocation \
      [[[$block findInst [lindex $srams 0]] getBBox] xMin] [[[$block findInst [lindex $srams 0]] getBBox] yMin]
  }
  supply {
    read_sdc $results/2_floorplan.sdc
    clear_global_connect
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    set sram [lindex [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }] 0]
    [$sram findITerm VDDARRAY!] disconnect
  }
}
source flow/jbr_link/place_checks.tcl
puts "no guard fired"
