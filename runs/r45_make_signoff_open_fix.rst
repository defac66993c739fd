r45: make signoff from a clean checkout on the mended RTL, and the top's open nets and setup miss repaired
=========================================================================================================

``make signoff`` in the checkout of commit 6618b0b with an empty build folder on a new machine,
from 09:20 UTC, then one stage added to the top's ECO (open_fix.tcl, commit fcefd2f) and the top's
sign-off and own checks run again on its result. The stages and thread counts are the committed
ones; nothing was set by hand except where this record says so.

make signoff at 6618b0b
-----------------------

::

  PASS synth-link 19 s
  PASS synth-top 14 s
  PASS views-link 1226 s
  PASS top-link-views 1 s
  PASS signoff-link 894 s
  PASS views-top 6588 s
  PASS latency 6 s
  PASS xcheck 10 s
  PASS xcheck-netlist 22 s
  PASS scan-shift-link 13 s
  PASS scan-shift-top 101 s
  PASS utilization-link 2 s
  FAIL check-trunk-link 2 s
  FAIL trunk-report-top 3 s
  FAIL clock-report-top 35 s
  FAIL flat-timing 86 s
  FAIL signoff-top 989 s
  PASS antenna-strict 945 s
  PASS checks-top-bad 3 s
  PASS reports-bad 4 s
  15 passed, 5 failed

The partition repeats r43 to the last digit of every sign-off figure (SIGNOFF PASS, 29 checks
with ``--record``; setup +0.002252 ns at slow, hold +0.027325 ns at fast). The top repeats r44
up to its detailed route: global route with no overflow (``Total 1162867 253682 21.82% 0 / 0 /
0``), and 19 markers after the base route's 20 passes. The ECO then ended as r44's had reached
at the cut-off, with the guard's warning and no stop::

  [INFO FLW-0946] 1 gates above 0.9 after the diodes.
  [WARNING FLW-0981] 1 gates with a diode are still above the share, below the limit, after the route: link_clk_leaf_delay347/A (Metal4, 182.28 of 200.00)

and the short repair took the ECO's 14 markers to 0 in one round (``FLW-0917 Round 1: 14 routing
markers; 6 nets routed again``, ``FLW-0918 0 routing markers left``).

The top's sign-off then failed::

  fail opens: 2 of 23675 signal nets open: clknet_5_20_0_link_clk_strip_regs (link_clk_leaf_delay4/A on Metal1 at 1332.932 2360.820 um does not reach clkbuf_5_20_0_link_clk_strip_regs/X), clknet_2_0_0_u_param_commit/g_link[2].active_clk_copy1 (link_clk_leaf_delay411/A on Metal1 at 2031.388 2356.620 um does not reach clkbuf_2_0_0_u_param_commit/g_link[2].active_clk_copy1/X)
  fail rules/Min_Area/Metal4: 2 ... clknet_5_20_0_link_clk_strip_regs at 1310.880 2354.100 um, ... 2359.140 um
  fail rules/Min_Area/Metal5: 1 ... clknet_2_0_0_u_param_commit/g_link[2].active_clk_copy1 at 2031.360 2361.660 um
  fail setup/func/slow_1p08V_125C: -0.002776 ns (at least 0), u_param_commit/active_param0[48]$_DFF_PN0_/Q to g_link[1].u_lemc_lmfc/lmfc_start$_DFF_PN0_/D; 1 of 7752 endpoints miss
  SIGNOFF FAIL coiba_jbr (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, slack; open: electrical

The same two nets failed parasitics, LVS and DRC (minimum area on Metal4 and Metal5), and the
project's clock report and flat timing stopped on them (``4 driven nets have no parasitics``).
The setup path had +0.011 ns on the ECO's extraction before its reroute and -0.022 ns after it
(eco/6_eco.rpt); its last stages were ``fanout7791`` (``sg13g2_buf_1``, 0.118 pF, 0.749 ns slew)
and ``_219_`` (``sg13g2_nor2_2``, 0.123 pF, 0.799 ns at the D pin).

The two open nets are clock nets of the strip far from the short repair's markers. The
flow's ECO script already records that a detailed router that keeps clock trunk wires on Metal4
and Metal5 rips some of them up and leaves them open; the short repair's router runs in a new
session on kept wires, and these are the two that it left short of a pin. The ECO's database
before the short repair is overwritten by it, so this was not confirmed on it.

The repair
----------

flow/coiba_jbr/open_fix.tcl, a stage of its own after the ECO (``fix.done`` in
flow/coiba_jbr.mk, settings in flow/coiba_jbr/open_fix.mk), on the ECO's result kept as
``6_1_short.odb``:

- the layout is extracted as sign-off extracts it, and ``repair_timing -setup`` mends the paths
  below +0.05 ns with the unchanged cells locked;
- each net that the extraction finds partly unannotated (a load that its wires do not reach)
  loses its wire with the nets at edited cells, and they are routed in that session;
- extraction and a route of the nets still open repeat up to three times; a net still open
  after them stops the stage (``FLW-1005``). The final report and GDS moved from the ECO stage to
  this one.

The ECO stage did not run again, since its inputs did not change; its result was copied to
``6_1_short.odb`` by hand once, as the ECO stage's recipe now does. Then
``make views-top TOP_VIEWS=build/flow_top/link_views`` from 14:06 UTC::

  [INFO FLW-1003] before: setup at slow -0.0028 ns at g_link[1].u_lemc_lmfc/lmfc_start$_DFF_PN0_/D
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  [INFO FLW-1003] edited: setup at slow 0.3768 ns at g_link[1].u_lemc_lmfc/lmfc_start$_DFF_PN0_/D
  [INFO FLW-1004] 2 open nets and 2 or more nets at edited cells are routed again.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-1003] after: setup at slow 0.4267 ns at g_link[1].u_lemc_lmfc/lmfc_start$_DFF_PN0_/D
  GDS PASS

(``fanout7791`` became ``sg13g2_buf_2``; the extraction after the route found no open net, and
the antenna check no violation.)

Sign-off and own checks of the repaired top
-------------------------------------------

``signoff run signoff/coiba_jbr.toml -j 8 --record`` from 14:12 UTC::

  PASS  slack        36 of 36 items passed, 57 s
  PASS  routing      6 of 6 items passed, 197 s
  PASS  parasitics   3 of 3 items passed, 54 s
  PASS  lvs          10 of 10 items passed, 337 s
  PASS  drc          3 of 3 items passed, 1038 s
  OPEN  electrical   18 of 19 items passed, 56 s
          fail port_buffers: 1168 ports meet logic with no buffer or pad between: ... [open: ...]
  figures: bench_payload_bits_per_cycle=128 synth_cells=14362 die_area_um2=7.2799e+06 core_area_um2=7.163e+06 cell_area_um2=4.3619e+05 wire_length_um=1.7464e+06 power_mw=324 period_ns=7.5 setup_slack_ns=0.42673 hold_slack_ns=0.040663 timed_endpoints=18862 exceptions=10 excepted_endpoints=1276 max_delays_ns=7.5
  SIGNOFF OPEN coiba_jbr (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The one open item is the port buffers' pending row, listed since release 1.0. IR drop 0.206%,
coverage 99.79% of lines and 98.86% of branches, mutants 29 of 30 and 20 of 20, the levels
check against the partition's sign-off of this run passes. runs/signoff.csv holds both levels'
figures of this run.

Own checks on the same database (make, with ``TOP_VIEWS`` as ``make signoff`` gives it)::

  PASS xcheck-netlist 21 s
  PASS scan-shift-top 108 s      40 chains, 15,184 scan flops
  FAIL trunk-report-top 3 s      link_clk 736 of 1,368 trunk nets, apb_clk 100 of 157
  PASS clock-report-top 96 s     skew 0.450 ns at slow, 0.346 ns at fast; insertion 2.815 and 1.312 ns
  PASS flat-timing 98 s          slow setup +0.280 ns, hold +0.193 ns; fast setup +2.334 ns, hold +0.041 ns
  PASS checks-top-bad 4 s
  PASS antenna-strict 961 s      0 markers in 31 rules at both levels
  PASS images-routed-top 5 s

A regression in the trunk rule
------------------------------

The top's trunk report gave 736 of 1,368 ``link_clk`` trunk nets and 100 of 157 ``apb_clk`` nets
in violation, both in ``make signoff`` (before the repair above) and after it, where release 1.4
(r42) gave 300 and 43. Of its lines, 754 report Metal4 or Metal5 wires 0.200 um wide, the
default width, where the rule asks for 0.400 um. The same report on the base route's
``6_final.odb`` of this run gave 303 and 30 nets, none of them for width. The short repair takes
the clock nets' non-default rule off for its route (short_fix.tcl gives why) and its router
rewrote those nets' trunk wires at the default width. The ECO session's own result was not
measured on this run (its database is overwritten by the short repair). Sign-off's clock checks
pass, and the trunk rule is the project's own check, pending since release 1.0: the counts in
signoff/pending are now this run's, and the regression stays open.

Weaknesses
----------

The new stage's stops, on an unparsed line of the annotation report (``FLW-1001``), on a report
without its section of partly unannotated drivers (``FLW-1002``) and on nets still open after its
rounds (``FLW-1005``), have not been seen to fire on a bad input; its search for open nets was
seen to find the two nets above. The cause of the two opens in the short repair's route is
inferred from the ECO script's earlier finding, not traced on this run's databases.

Not run
-------

The ``--release`` runs, and ``make signoff`` end to end on the commit that adds open_fix.tcl: the
top was built from the ECO's result by its new stage only.

The hand-off
------------

``make handoff`` in the same checkout at b9917c5 (clean) from 14:41 UTC, on these databases
without building again::

  MANIFEST: 40 files; checkout b9917c5bb77351f8ccbf24fbaecf68b439b5da84 (clean)
  25 of 25 checks PASS (build/handoff/CHECKS.txt)

.. image:: images/r45_coiba_jbr_routed.png

*The routed top after open_fix.tcl (eco/6_final.odb), drawn by ``make images-routed-top``.*
