r40: the delay chains in rows and held, routed; the top's ECO stopped on one antenna gate
=========================================================================================

``make signoff`` at commit 9754d1e in run r37's checkout, from 00:06 UTC (a first start at e315faa,
23:53, stopped in the global route stage on the overlaps told in record r39). The commit lays each
delay chain of the balance against its load and holds its cells to the end of the flow, with the
mended check of a place (record r38); it leaves the spine and the two-pin clock nets whose pins lie
within 1.5 um out of global routing, and gives global routing 60 passes. The partition's stages and
the top's up to its placement had their inputs unchanged and were not run again (r37's, from a
clean checkout).

The top's stages::

  clock tree     783 delay chains laid in a row: 488 against their load, 294 near it (at most 43.6 um away), 1 left to the legalizer
                 hold repair: 573 endpoints, 564 hold buffers (r37: 589 and 561)
  global route   889 two-pin clock nets and the spine's 4 left out; 0 overflow after 38 passes, 488 s
                 at slow: data +0.745 ns (r37 +0.753), feeds +0.381 ns (r37 +0.392)
                 hold at fast +0.038 ns (r37 +0.023); 1 slew pin (r37 0)
  detailed route 0 violations after its antenna rounds

The trunk report (scripts/trunk_report.py) on the routed top before its ECO (base/6_final.odb)::

  coiba_jbr  link_clk: 1625 trunk nets, 633 leaf nets, 303 trunk nets in violation   (r37: 800)
  coiba_jbr  apb_clk:  146 trunk nets, 64 leaf nets, 40 trunk nets in violation      (r37: 56)

by the cells that drive them: 82 and 4 leaf delay nets (r37: 528 and 18), 33 and 9 branch delay
nets (40 and 9), 172 and 24 of the tree builder (210 and 23), 1 of the fanout split and 15 and 3
others.

.. image:: images/r40_chains_routed.png
   :width: 60%

*The routed top before its ECO (base/6_final.odb), x 2290 to 2350 um, y 2320 to 2374 um, the area
of record r38's pictures, drawn by flow/jbr_link/layout_image.tcl without make.*

The top's ECO stage on sign-off's extraction (eco/6_eco.rpt), before its repairs::

  before   setup slow  worst   0.3969 ns at u_param_commit/g_link[2].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  before   hold  fast  worst  -0.1260 ns at u_apb_regfile/shadow_param0[64]$_DFF_PN1_/SCD, 16 endpoints below 0
  before   slew  27 pins over the limit, worst ANTENNA_14/A 1.2536

(r37: hold -0.0236 ns on 6 endpoints, 10 slew pins, setup +0.4653 ns). Its repairs and reroute of
769 nets ended with 0 routing violations after their antenna rounds, and its antenna step then
stopped the stage, as it must when a gate that got a diode is still above nine tenths of the
flow's cumulative limit after the route::

  [INFO FLW-0942] 14 gates above 0.9 of the flow's cumulative antenna limit.
  [INFO FLW-0944] Placed 14 diodes on 14 nets.
  [INFO FLW-0945] 56 guides added (7 diodes on trunk nets); 14 nets are routed again on their guides.
  [INFO FLW-0946] 1 gates above 0.9 after the diodes.
  [ERROR FLW-0947] 1 gates with a diode are still above the share after the route: u_param_commit/active_param2\[2\]$_DFF_PN0_/CLK

The gate is a register's clock pin on a leaf net. Why its diode did not bring it below the share
was not traced. With the ECO stopped, the top has no final database and no views, so its sign-off
and the checks that read them did not run on this layout: ``signoff-top`` failed in the summary,
and ``scan-shift-top`` failed after 1,147 s in which make ran the top's ECO again, to the same
stop. The run was then stopped at 01:27 UTC, before ``trunk-report-top``, ``clock-report-top``,
``flat-timing`` and ``antenna-strict``, each of which would have run the ECO again. The partition's sign-off in this run's summary failed at once, since the
first start's sign-off of the partition still held its folder; it was run again by hand in the same
checkout after that one ended (``signoff run signoff/jbr_link.toml -j 8 --record``, 00:29 to 00:45)::

  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 ...

The checks in the summary that do not read the top pass as in r37 (latency, xcheck,
xcheck-netlist, scan-shift-link, utilization-link), and the partition's trunk report gives 19 of
122, as in r37.

What is kept
------------

The antenna step was not mended, and the top was not run again from its ECO. The three commits of the attempt (42e66bd, e315faa, 9754d1e) are taken out of
the flow, which is again release 1.3's, and their change to the flow is kept as
runs/r40_chain_rows.patch (against commit bff3558) for the next attempt, with what it needs: the
one antenna gate above, the ECO's larger hold repair (-0.126 ns on 16 endpoints before it, against
-0.024 ns on 6), and the 294 chains laid near their load and not against it.
