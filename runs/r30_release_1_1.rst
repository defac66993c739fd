r30: release 1.1, diodes beside the SRAM pins, make signoff from a clean checkout
================================================================================

``make signoff`` was run in a fresh clone at commit 5778426 with an empty build folder, on 15
cores, beside the end of run r29 (from 20:37 UTC). Commit 5778426 differs from
release 1.0's inputs in two things: the project's own check ``make antenna-strict`` (b737b7e, the
kit's antenna deck with only a diode protecting a gate, on both levels' GDS), and, before the
partition's global route, a diode beside each SRAM pin of an SRAM input net whose pins span more
than 150 um (7efc704 and 5778426, flow/jbr_link/global_route.tcl). Run r29 had placed one diode a
net, beside the north SRAM's pin, and left three gates of a south SRAM over 200. The stages and
thread counts are the committed ones; nothing was set by hand.

The run
-------

::

  PASS synth-link 37 s
  PASS synth-top 31 s
  PASS views-link 2789 s
  PASS top-link-views 1 s
  PASS signoff-link 1768 s
  PASS views-top 7407 s
  PASS latency 11 s
  PASS xcheck 24 s
  PASS xcheck-netlist 44 s
  PASS scan-shift-link 29 s
  PASS scan-shift-top 173 s
  PASS utilization-link 4 s
  FAIL check-trunk-link 5 s
  FAIL trunk-report-top 6 s
  PASS clock-report-top 198 s
  PASS flat-timing 242 s
  FAIL signoff-top 2372 s
  FAIL antenna-strict 1811 s
  PASS checks-top-bad 6 s
  PASS reports-bad 5 s

``signoff-top`` fails in this summary because ``make signoff`` asks each level for SIGNOFF PASS,
and the top ends SIGNOFF OPEN on its pending row (below).

It took 3 hours 33 minutes (20:37 to 00:10 UTC), against r26's 1 hour 58 minutes: run r29 and
the diagnostic of its top shared the machine with this one until 21:59. The top's stage took
7,407 s against r26's 4,057 s; which of its steps took the difference was not traced.

The partition
~~~~~~~~~~~~~

Its databases through the clock tree are release 1.0's. The new step placed 64 diodes::

  [INFO FLW-0916] Placed 64 diodes beside SRAM pins, one for each SRAM pin of a net that spans more than 150 um.

Global routing ended with no overflow and detailed routing with 0 violations; the flow's check
found no antenna violation. Utilization is 52.13% (r26: 52.10%) with 25,514 cells (r26: 25,450).
The partition's sign-off::

  figures: bench_payload_bits_per_cycle=128 synth_cells=18267 die_area_um2=1.5431e+06 core_area_um2=1.5182e+06
           cell_area_um2=4.0638e+05 wire_length_um=1.3093e+06 power_mw=77.589 period_ns=7.5
           setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 exceptions=4 excepted_endpoints=16
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

against r26's setup of +0.060 ns and hold of +0.015 ns. The strict antenna deck on its GDS::

  0 markers in 31 rules (build/reports/antenna/jbr_link_antenna_strict.lyrdb)
  ANTENNA-STRICT PASS

(release 1.0: 2 gates, 219.6 and 228.8, run r28; r29: 3 gates, 200.8 to 223.1).

The top
~~~~~~~

Global routing ended with no overflow after 11 passes and no rule dropped::

  Metal4          281116         24140            8.59%             0 /  0 /  0
  Metal5          270315         55747           20.62%             0 /  0 /  0
  TopMetal1         184386         38538           20.90%             0 /  0 /  0
  Total          1162867        261991           22.53%             0 /  0 /  0

The first detailed route reached 0 violations, and its antenna round 0 again. The ECO stage, with
sign-off's extraction at each corner (build/flow_top/reports/.../eco/6_eco.rpt)::

  before   hold  fast  worst  -0.0236 ns at u_err_counters/g_link[2].status[0]$_DFF_PN0_/SCD, 6 endpoints below 0
  before   slew  10 pins over the limit, worst link_diode_297/A 1.1021
  after    setup slow  worst   0.5185 ns at u_param_commit/g_link[0].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  fast  worst   0.0381 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

The stage put a buffer beside the driver of 9 nets, 7 of them the partitions' status outputs to
the strip as in r26, sized up other drivers, and added 218 hold buffers (FLW-0987) on endpoints
below its hold margin at fast. It routed 460 nets again and ended with 0 violations,
and its antenna round with 0. The routed top has 23,550 cells without fill, decap and tap cells
(counted on ``eco/6_final.odb`` as ``scripts/utilization.py`` counts the partition's).

.. image:: images/r30_coiba_jbr_routed.png

*The top of release 1.1, routed and mended by its ECO stage (layout r30).*

The top's sign-off (``signoff run signoff/coiba_jbr.toml --record``, 8 threads, 2,372 s)::

  OPEN  electrical   18 of 19 items passed, 157 s
        fail port_buffers: 1168 ports meet logic with no buffer or pad between: rxc_l0_block[0], ... [open: ...]
  figures: bench_payload_bits_per_cycle=128 synth_cells=14325 die_area_um2=7.2799e+06 core_area_um2=7.163e+06
           cell_area_um2=4.471e+05 wire_length_um=1.7927e+06 power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51853
           hold_slack_ns=0.0381 timed_endpoints=19382 exceptions=10 excepted_endpoints=1276 max_delays_ns=7.5
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

against r26's setup of +0.647 ns and hold of +0.044 ns. Its other figures (build/signoff/coiba_jbr/report.json):
IR drop 0.254% on VSS and 0.251% on VDD (at most 0.8%), port skew 0.175 ns on ``link_clk`` and
0.133 ns on ``apb_clk`` at slow, clock slew 114.2 ps at typical (at most 150), coverage 99.79% of
lines and 98.87% of branches, mutants 29 of 30 and 20 of 20 (survivor 4, ``read_valid_q``, as in
r26), LVS over 68,664 instances, 24,386 nets and 1,342 ports, and the levels check reading the
partition's PASS. The partition's: IR drop 0.155% on VDD, port skew 0.106 ns at slow (r26: 0.069),
clock slew 40.4 ps, coverage 100% and 100%, mutants 30 of 30 and 18 of 20, LVS over 87,124
instances, 25,700 nets and 396 ports. runs/signoff.csv holds both levels' rows as these two runs
wrote them.

The strict antenna deck on the top's merged GDS (``eco/6_final.gds``, 4 threads) found one gate,
in the strip, from Metal2 up::

  Ant.b_Metal2       coiba_jbr  ratio 201.4    (2737.8,2109.85;2737.8,2110.97;2737.93,2110.97;2737.93,2109.85)
  Ant.b_Metal2       coiba_jbr  ratio 201.4    (2737.775,2111.605;2737.775,2112.345;2737.905,2112.345;2737.905,2111.605)
  ...
  12 markers in 31 rules
  ANTENNA-STRICT FAIL

The point lies inside the scan flop ``u_param_commit/g_link[2].staged_param2[5]`` (2,726.4 to
2,743.2 um in x, the bottom row of the strip); which of its inputs (``D``, ``SCD``, ``SCE``,
``RESET_B``) owns the gate was not traced. The partitions inside the top, read from their own
GDS, add no marker. On release 1.0 the top's run showed only the partition's two gates (r28). The
item stands in ``signoff/pending`` (``antenna-strict``); a diode on that net needs another ECO round
and sign-off run of the top, which have not been run.

The own checks
~~~~~~~~~~~~~~

::

  flat timing of coiba_jbr at slow, 4 partition copies
  setup worst slack    0.464 ns, total negative slack      0.000 ns, 0 failing endpoints
  hold  worst slack    0.124 ns, total negative slack      0.000 ns, 0 failing endpoints
  flat timing of coiba_jbr at fast, 4 partition copies
  setup worst slack    2.298 ns, total negative slack      0.000 ns, 0 failing endpoints
  hold  worst slack    0.038 ns, total negative slack      0.000 ns, 0 failing endpoints
  link_clk at slow, registers 14944: skew 0.343 ns (target 0.70), insertion delay 2.885 ns (target 5.10)
  link_clk at fast, registers 14944: skew 0.257 ns (target 0.70), insertion delay 1.312 ns (target 5.10)
  scan_shift: PASS jbr_link: 8 chains, 2894 scan flops, clocks link_clk
  scan_shift: PASS coiba_jbr: 40 chains, 15272 scan flops, clocks apb_clk, link_clk
  utilization 52.13% (target 53% within 2 points)
  west pins -> SRAM A_DIN 4 (bound 4), read address -> SRAM -> east pins 11 (bound 12): latency_bounds: PASS
  reset_xcheck: PASS jbr_link and coiba_jbr, RTL and netlist: 451 and 583 checks

The trunk rule fails at both levels (``signoff/pending``, trunk-rule)::

  jbr_link   link_clk: 122 trunk nets, 380 leaf nets, 19 trunk nets in violation     (r26: 22)
  coiba_jbr  link_clk: 1625 trunk nets, 633 leaf nets, 797 trunk nets in violation  (r26: 740 of 1582)
  coiba_jbr  apb_clk:  146 trunk nets, 64 leaf nets, 56 trunk nets in violation     (r26: 63 of 157)

The release bars
~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` on both levels in r30's clone, each with its own
``--out`` folder under build/signoff_release and 4 threads, started at 00:13 UTC beside
``make handoff`` (record h05). The partition's ended at 00:34::

  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's ended at 00:42, on the one item that is open at the recorded bars::

  FAIL  electrical   18 of 19 items passed, 911 s
        fail port_buffers: 1168 ports meet logic with no buffer or pad between: rxc_l0_block[0], ... [open: ...]
  figures: ... power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51853 hold_slack_ns=0.0381 timed_endpoints=19382 ...
  SIGNOFF FAIL coiba_jbr (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

What this run shows
-------------------

- The diodes beside the SRAM pins close the partition's antenna gates that the strict deck found
  in release 1.0, without a cost at sign-off: the partition passes at both bars, with setup
  0.013 ns below r26's and hold the same.
- The top on these views routed with no overflow, where the views of r27 and r29 did not; the
  margin of the top's global route is still not in the flow's hands (README, weakness).
- One gate of the top's strip is over the strict deck's ratio, by 1.4, and stays open.
