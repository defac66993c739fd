r22: the top's ECO stage with a full reroute, and its sign-off
==============================================================

The second version of the top's ECO stage (``make eco-top TOP_CORES=6``, commit 6a0e593) on
layout r19; its result is layout r22, which the views, checks, hand-off and sign-off now read
(the variant ``eco``). It edits as the first (r19, ECO stage): it extracts the layout as sign-off does
(the kit's pattern rules, its via resistances, the capacitance scaled by corner), puts a delay
cell at each endpoint below 0.06 ns of hold and mends each net over the slew limit. Then, unlike
the first, it routes every signal net again on the guides that ``detail_route.tcl`` gives (the
spine down the corridor, the trunks on Metal4 and Metal5 with a stack at each pin), since the
detailed router, routing only the touched nets, had ripped up kept trunk wires and left 146
clock nets partly open. 6 threads, 72 minutes in all::

  [INFO FLW-0909] 4 spine nets take the trunk rule again, with 28 guides down the corridor.
  [INFO FLW-0961] Replaced 5246 lower guides of 1921 trunk nets by Metal4 and Metal5, with a stack at each pin.

It put in 289 hold cells and buffered 6 nets driven by partition pins; detailed routing ended
with no violation, antenna repair added 7 diodes and routed clean again. Its report, on its own
extraction (``6_eco.rpt``)::

  before   hold  fast  worst  -0.0353 ns at u_apb_regfile/shadow_release[102]$_DFF_PN0_/SCD, 1 endpoints below 0
  before   slew  18 pins over the limit, worst link_diode_398/A 1.0998
  edited   hold  fast  worst   0.0344 ns at u_apb_regfile/shadow_release[32]$_DFF_PN0_/D, 0 endpoints below 0
  edited   slew  0 pins over the limit, worst
  after    setup slow  worst   0.4122 ns at u_param_commit/g_link[3].u_active_gate/u_cell_copy1/GATE, 0 endpoints below 0
  after    hold  fast  worst   0.0407 ns at u_err_counters/bank_param1[84]$_DFF_P_/SCD, 0 endpoints below 0
  after    slew  6 pins over the limit, worst link_diode_296/A 1.1271

Hold is met. Six slew pins remain over the limit on nets that the full reroute laid anew, among
them another partition-pin diode net; a second round was not run.

Sign-off
--------

``signoff run signoff/coiba_jbr.toml -j 8 --record`` on layout r22 (commit 6a0e593, with the
consumers switched to the variant ``eco`` and the hold row removed from signoff/pending), 53
minutes::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst u_err_counters/place6104/A 1.127 ns (at most 1), link_diode_296/A 1.127 ns (at most 1)
        fail port_buffers: 1168 ports meet logic with no buffer or pad between
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  levels       1 of 1 items passed
  figures: ... power_mw=325.81 period_ns=7.5 setup_slack_ns=0.41225 hold_slack_ns=0.040656 ...
  SIGNOFF OPEN coiba_jbr (not signed off): 29 passed; open: electrical

Its figures are now the coiba_jbr rows of runs/signoff.csv. The full reroute left no net without
parasitics, and hold is met at every corner and mode.

.. image:: images/r22_coiba_jbr_routed.png

The project's own checks on layout r22:

.. list-table::
   :header-rows: 1

   * - Check
     - Layout r19 (before the ECO)
     - Layout r22
   * - Flat timing, setup at slow / hold at fast
     - +0.492 / -0.050 ns (2 endpoints), FAIL at fast
     - +0.492 / +0.041 ns, PASS at both corners
   * - Skew through the hierarchy at slow / fast, insertion at slow
     - 0.435 / 0.330 ns, 2.891 ns, PASS
     - 0.452 / 0.346 ns, 2.891 ns, PASS
   * - Scan shift
     - 40 chains, 15,272 flops, PASS
     - 40 chains, 15,272 flops, PASS
   * - Trunk rule, nets in violation
     - 908 of 1,756 link_clk, 69 of 161 apb_clk
     - 893 of 1,756 link_clk, 68 of 161 apb_clk

Sign-off figures against layout r19 (r20): setup +0.412 ns (r20: +0.447), hold +0.041 ns at fast
(r20: -0.035), slew pins over 1.0 ns 6 (r20: 18), port skew 0.120 and 0.126 ns on link_clk and
apb_clk (r20: 0.133 and 0.163), clock pin slew 129.8 ps at typical, IR 0.243%, power 325.8 mW.
