r19: coiba_jbr routed on the signed-off partition (layout r15)
===============================================================

The top was rebuilt in build/flow_top on a copy of layout r15's views (``make views-top
TOP_VIEWS=build/flow_top/link_views``, 8 threads), from the placement of run r18 (same netlist,
floorplan and placement inputs), with the flow of commit cf1c519. The clock trees were built
again, then global and detailed routing, GDS and views.

Cause
-----

Run r18's global routes failed on the clock corridor. Sessions on r18's tree database
(build/flow_top, ``4_cts.odb``) showed what the router does with it:

- It never routes in the 10 um corridor. Its routing cells are 7.2 um wide, and none lies clear
  of the abstract's Metal4 obstruction on both sides. At its first pass the spine went down over
  u_link0 60 um west of the corridor, at 200 tracks of demand against 2 (the spine at double
  width on the clock layers), and the spine's repeater nets at 200 against 3.
- Without the double-width rule on the four spine nets, and Metal4 at 15% reserve, the route
  still overflowed in the strip after 30 passes and began to drop the rule on the strip's
  trunks (stopped after 46 passes).
- Without the rule on the spine and with Metal4 at 5% reserve, it ended with no overflow in
  3 minutes and no rule dropped. The spine then ran over u_link0 on TopMetal1, as it had in r16:
  the spine of r16's routed layout has 514 um of TopMetal1, against the plan (the corridor on
  Metal4), and those runs count against the trunk rule.

Fix (commit cf1c519)
--------------------

- The spine's four nets route globally without their rule; before detailed routing they get
  it back, with guides of their own: Metal4 down the corridor from their highest pin to their
  lowest, and Metal4 and Metal5 bands across to each pin (``detail_route.tcl``)::

    [INFO FLW-0909] 4 spine nets take the trunk rule again, with 28 guides down the corridor.

- Metal4 keeps 5% of its tracks in global routing, in place of 15%.
- The repair after global routing reads the partition's per-layer wire parasitics, fitted to
  sign-off's extraction (``flow/jbr_link/parasitics.tcl``), in place of the platform's.

A fourth change was tried and taken out before the commit: every clock cell on a trunk net a
routing cell (7.2 um) from its net's other cells, as in the partition, aimed at the delay-chain
nets that the router joins on Metal3 (trunk rule). It moved 1,039 cells, and global routing
then dropped the rule on 20 nets and still ended with 302 overflows (GRT-0116), in the strip's
north-east and at the west end of the channel above u_link1.

Global route and repair
-----------------------

The trees came out as in r18 (1,101 and 1,178 delay cells on link_clk and apb_clk)::

  [INFO FLW-0941] link_clk: leaves from 2.457 to 2.629 ns at slow, 1.053 to 1.124 ns at fast, 1101 delay cells in all.
  [INFO FLW-0939] 2 delay cells at each tap: link_clk mean arrival of the strip 2.594 and 1.095 ns,
    of the partitions 2.557 and 1.188 ns at slow and fast (1.305 and 0.642 ns inside).

Global routing dropped the rule inside the router on six of the strip's trunk nets (GRT-0273;
the nets keep it in the database) and ended clean after 26.5 minutes::

  Metal4          281116         26814            9.54%             0 /  0 /  0
  Total          1176616        268659           22.83%             0 /  0 /  0

The repair then saw the clock-gating check that sign-off had failed in r16 at -0.202 ns and
mended it (+0.367 ns), and put in 538 hold buffers. The report at global route (``5_1_report_func``,
functional mode, slow corner, placement estimates)::

  data       0.655       0.000        0  u_link_reset/stages[1]$_DFF_PN0_/Q -> u_param_commit/g_link[3].u_active_gate/u_cell_copy2/GATE
  feeds      0.294       0.000        0  u_link_reset/stages[1]$_DFF_PN0_/Q -> u_link3/link_rst_n
  electrical: 0 slew, 0 capacitance violations, 0 nets over a fanout of 8
  strip: 22307 cells, 432765 um2 in 817636 um2, utilization 52.9%
  hold at fast: wns 0.047 ns, tns 0.000 ns, 0 failing

Detailed route
--------------

Detailed routing ended with no violation after 41 minutes on 8 threads; antenna repair then
put in 87 diodes and 3 more in two rounds, each rerouted clean, 63 minutes in all. GDS and
the views at slow and fast followed (``gds_check``: GDS PASS).

.. image:: images/r19_coiba_jbr_routed.png

The spine runs down the corridor on Metal4 (the trunk report of the routed database)::

  link_clk_spine           buffer 3  clock_trunk  Metal4 791.7 Metal5 36.2 pin access 5.5  ok
  link_clk_repeater1_net   buffer 2  clock_trunk  Metal4 531.6 Metal5 27.6 pin access 1.2  ok
  link_clk_repeater2_net   buffer 2  clock_trunk  Metal4 531.6 Metal5 27.6  ok

.. image:: images/r19_coiba_jbr_corridor.png

*The clock corridor from the strip's south edge (top) over u_link0 and the channel to u_link1's north edge (bottom), x = 1,560 to 1,800 um: the spine's Metal4 is the thin line left of the middle.*

ECO stage, tried and left out of the chain
------------------------------------------

Sign-off of the routed database (run r20a) left hold at fast -0.035 ns on one endpoint and 18
slew pins up to 1.100 ns at slow, besides the port buffers. The top now has an ECO stage on its
routed database, as the partition has (``make eco-top``, flow/coiba_jbr/eco.mk with the
partition's flow/jbr_link/eco.tcl, written as the variant ``eco``). It extracts the layout as sign-off does, puts a delay
cell at each endpoint below 0.06 ns of hold, grows the driver or buffers the loads of each net
over the slew limit, and routes again only the nets at new, resized or moved cells, so that the
spine keeps its wires. Its report (``6_eco.rpt``), on its own extraction, which matched sign-off's
figures before the edits::

  before   hold  fast  worst  -0.0353 ns at u_apb_regfile/shadow_release[102]$_DFF_PN0_/SCD, 1 endpoints below 0
  before   slew  18 pins over the limit, worst link_diode_398/A 1.0998
  edited   hold  fast  worst   0.0344 ns at u_apb_regfile/shadow_release[32]$_DFF_PN0_/D, 0 endpoints below 0
  edited   slew  0 pins over the limit, worst
  after    setup slow  worst   0.1909 ns at u_link3/link_rst_n, 0 endpoints below 0
  after    hold  fast  worst  -0.0188 ns at u_param_commit/g_link[2].staged_release[22]$_DFF_P_/SCD, 10 endpoints below 0
  after    slew  0 pins over the limit, worst

It put in 289 hold cells and 6 slew buffers (the six nets are driven by partition pins), routed
548 nets again with no violation, and repaired 23 antenna nets with 35 diodes. Slew is met. Hold
is not: after the reroute, 10 scan-neighbour SCD endpoints fell below zero, by at most 0.019 ns,
among them a Q-to-SCD connection in u_apb_regfile whose capture clock arrives 0.23 ns after its
launch clock (0.774 against 0.546 ns at fast, two gated branches).

Sign-off of the ECO's result was stopped at its ``parasitics`` check, which failed at every corner::

  fail slow_1p08V_125C: 146 of 23946 loaded nets have no or partial parasitics (unrouted or open?):
    apb_clk, link_clk_strip_net, u_apb_regfile/g_link\[2\].word_clk\[1\], ... and 141 more

The project's clock report and flat timing found the same 146 nets partly unannotated. They are
clock nets with the trunk rule, which the incremental detailed route ripped up and left partly
open, as the partition's ECO did before it was made to route every net again; here the full
reroute would give the spine the global router's guides, so the ECO routes only the nets it
touched. The ECO therefore stays out of the chain: the views, checks, hand-off and sign-off read
the base variant, layout r19 as routed. Making the ECO route the trunk nets whole, with the
spine's guides, comes next.

The second version of the ECO stage routes every signal net again on the top's own guides; it
left no net open, met hold, and is in the chain (run r22).
