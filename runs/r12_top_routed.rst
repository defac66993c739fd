r12: coiba_jbr routed to GDS on the rebuilt partition
=====================================================

The top was built from its synthesized netlist (14,298 own cells) to a merged GDS and views on
a copy of run r11's partition views (flow commits 6cceb7a to ab02bcf; ``make views-top
TOP_VIEWS=...`` with the partition's stages held, 8 threads). The die follows from the
partition's abstract: 3,066.72 x 2,373.84 um, aspect 1.29, with a 71-row strip.

.. image:: images/r12_coiba_jbr_routed.png

The clock is balanced with the RC of Metal4 and Metal5 at double width, and the four partition
taps get equal stages behind spine repeaters, so they match at both corners. At global route,
in the functional mode with the flow's parasitics::

  5_1_grt, func mode, slow corner, 10790 endpoints
  data       0.167       0.000        0  scan_in[35] -> u_link3/scan_in[3]
  strip: 20789 cells, 413201 um2 in 817636 um2, utilization 50.5%
  hold at fast: wns 0.047 ns, tns 0.000 ns, 0 failing

Global route had no overflow on any layer, TopMetal1 at 18.3% (Metal2 27.4%, Metal3 39.9%).
Detailed routing took 44 minutes to 0 violations.

What went wrong on the way. The first pass of detailed routing converged and then stopped in
antenna repair::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net link_clk_repeater1

The spine, its repeaters and the PHY feed nets are dont_touch so that repair leaves them
alone. A PRE_DETAIL_ROUTE hook now clears the flag, since no repair follows, and the second
pass mended 8 antenna violations with diodes, leaving 0. The first sign-off run then stopped
in Yosys on the final netlist::

  ERROR: Cannot add cell `\apb_clk_leaf_delay708' because a signal with the same name was
  already created

The clock balance script names each delay cell and its output net alike. A hook before the
final report renames the 746 such nets, and the GDS and views were written again (3 minutes).
The merged GDS passes the project's GDS check (one top cell, every placed cell with a layout,
four SRAMs in each partition).
