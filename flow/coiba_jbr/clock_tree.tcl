# Clock trees of coiba_jbr's own registers, before the tree builder runs
# The spine and its taps are built with the floorplan, so the tree builder gets
# only the strip's nets: link_clk below the strip root, apb_clk and the output
# of every clock gate. A gated net that is left out of the list gets no tree.

set block [ord::get_db_block]
set nets [list link_clk_strip [[[$block findBTerm apb_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" } {
      lappend nets [$net getName]
    }
  }
}
# The tree builder splits the list at spaces and looks each name up as written.
# Buffers up to buf_8 below a buf_16 root: with the builder's default list every
# buffer was a buf_16, and the strip's trees took 55,000 um2.
set ::env(CTS_ARGS) [list -clk_nets [join $nets " "] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 200 -repair_clock_nets -apply_ndr none \
  -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_16]
utl::info FLW 945 "Clock trees on [llength $nets] nets of the strip."

# The builder balances the clock gates' branch against the registers' branch by
# inserting delay above the strip root, on the spine net, which must be free for
# that. clock_balance.tcl sets it dont_touch again.
[$block findNet link_clk_spine] setDoNotTouch 0
