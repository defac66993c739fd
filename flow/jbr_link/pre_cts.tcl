# SRAM clock pins leave the clock net before the tree is built
# The tree builder would put the SRAMs on a tree of their own, clocked apart
# from their registers. post_cts.tcl hangs each pin back on the register tree.

set ::link_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 960 "[$inst getName]/$name has no clock net."
    }
    lappend ::link_sram_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
if { [llength $::link_sram_clock_pins] != 8 } {
  utl::error FLW 961 "Expected 8 SRAM clock pins, found [llength $::link_sram_clock_pins]."
}
utl::info FLW 962 "Took [llength $::link_sram_clock_pins] SRAM clock pins off the clock net for the tree."
