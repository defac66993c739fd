r34: the top's antenna diodes routed on their own guides; no strict-antenna marker at either level
==================================================================================================

``make signoff`` at commit e176d19 in run r33's checkout, from 14:28 to 15:11 UTC. The commit
changes only the top's antenna step after the ECO's detailed route (flow/coiba_jbr/antenna_eco.tcl,
its parser, eco.mk) and bad cases of ``make reports-bad``, so every stage before the top's ECO
had its inputs' content unchanged and was not run again (synth, the partition's flow and the top's
flow to its detailed route and GDS are run r33's, from a clean checkout); the top's ECO, its views
and every sign-off step and check ran. The thread counts are the committed ones.

::

  PASS synth-link 1 s
  PASS synth-top 0 s
  PASS views-link 1 s
  PASS top-link-views 1 s
  PASS signoff-link 791 s
  PASS views-top 1368 s
  PASS latency 3 s
  PASS xcheck 9 s
  PASS xcheck-netlist 17 s
  PASS scan-shift-link 11 s
  PASS scan-shift-top 69 s
  PASS utilization-link 2 s
  FAIL check-trunk-link 2 s
  FAIL trunk-report-top 2 s
  PASS clock-report-top 83 s
  PASS flat-timing 88 s
  FAIL signoff-top 884 s
  PASS antenna-strict 960 s
  PASS checks-top-bad 3 s
  PASS reports-bad 3 s

``signoff-top`` fails in this summary because ``make signoff`` asks each level for SIGNOFF PASS,
and the top ends SIGNOFF OPEN on its pending row (port buffers), as in r30.

The antenna step
----------------

The ECO stage repeated r33 up to the step, then (build/flow_top/logs/.../eco/6_0_eco.log)::

  [INFO FLW-0942] 14 gates above 0.9 of the flow's cumulative antenna limit.
  [INFO FLW-0944] Placed 14 diodes on 14 nets.
  [INFO FLW-0945] 42 guides added; 14 nets are routed again on their guides.
  [INFO DRT-0199]   Number of violations = 37.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0946] 0 gates above 0.9 after the diodes.

and the ECO's figures on sign-off's extraction after it (eco/6_eco.rpt)::

  after    setup slow  worst   0.5188 ns at u_param_commit/g_link[0].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  slow  worst   0.1237 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    setup fast  worst   1.6305 ns at u_link3/link_rst_n, 0 endpoints below 0
  after    hold  fast  worst   0.0380 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

These lines are the same as those of the trial on a copy of r33's top (record r33): at a fixed
thread count the stage repeats.

The gates before the step, by the flow's count (eco/6_antenna_eco.rpt), with the layer where each
is highest:

=============================================================  ==========  =======
Gate                                                           Layer         Ratio
=============================================================  ==========  =======
``u_param_commit/g_link[2].staged_param2[5]$_DFF_P_/CLK``      Metal2       199.83
``clkload132/A``                                               Metal4       199.19
``place5812/A``                                                Metal5       199.03
``u_err_counters/place6171/A``                                 Metal3       197.46
``link_clk_leaf_delay84/A``                                    Metal4       195.97
``u_err_counters/g_link[2].events[1]$_DFF_PN0_/D``             Metal5       195.56
``u_apb_regfile/_4281_/A1``                                    Metal3       192.96
``u_err_counters/bank_param2[3]$_DFF_P_/CLK``                  Metal2       189.17
``link_clk_leaf_delay2/A``                                     Metal4       188.02
``link_clk_leaf_delay101/A``                                   Metal4       184.93
``link_clk_leaf_delay120/A``                                   Metal4       183.35
``place5841/A``                                                Metal5       183.13
``place5913/A``                                                Metal5       182.71
``apb_clk_leaf_delay1076/A``                                   Metal4       181.78
=============================================================  ==========  =======

The strict antenna deck on both levels' GDS::

  0 markers in 31 rules (build/reports/antenna/jbr_link_antenna_strict.lyrdb)
  ANTENNA-STRICT PASS
  0 markers in 31 rules (build/reports/antenna/coiba_jbr_antenna_strict.lyrdb)
  ANTENNA-STRICT PASS

(r30 and r33: one top gate at 201.4.)

.. image:: images/r34_coiba_jbr_routed.png

*The top after its ECO stage and antenna step (layout r34); the 14 diodes are too small to see
at this scale.*

Sign-off
--------

The partition's (8 threads, 791 s), as in r30 and r33::

  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 exceptions=4 excepted_endpoints=16
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's (8 threads, 884 s)::

  OPEN  electrical   18 of 19 items passed
        fail port_buffers: 1168 ports meet logic with no buffer or pad between: rxc_l0_block[0], ... [open: ...]
  figures: bench_payload_bits_per_cycle=128 synth_cells=14325 die_area_um2=7.2799e+06 core_area_um2=7.163e+06
           cell_area_um2=4.4717e+05 wire_length_um=1.7928e+06 power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51883
           hold_slack_ns=0.037945 timed_endpoints=19382 exceptions=10 excepted_endpoints=1276 max_delays_ns=7.5
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

against r30's setup of +0.518526 ns and hold of +0.0381 ns. From its report
(build/signoff/coiba_jbr/report.json): routing 0 of 24,172 signal nets open, LVS over 68,679
instances, 24,386 nets and 1,342 ports with 0 opens and 0 shorts, the sign-off's antenna item 0
nets, IR drop 0.254% on VSS and 0.251% on VDD, port skew 0.175 ns, clock slew 114.2 ps,
coverage 99.79% of lines and 98.87% of branches, mutants 29 of 30 and 20 of 20 (survivor 4,
``read_valid_q``). runs/signoff.csv holds both levels' rows as these two runs wrote them.

The own checks
--------------

::

  flat timing at slow: setup 0.464 ns, hold 0.124 ns, 0 failing endpoints
  flat timing at fast: setup 2.298 ns, hold 0.038 ns, 0 failing endpoints
  link_clk at slow, registers 14944: skew 0.344 ns (target 0.70), insertion delay 2.884 ns (target 5.10)
  link_clk at fast, registers 14944: skew 0.257 ns (target 0.70), insertion delay 1.312 ns (target 5.10)
  scan_shift: PASS jbr_link: 8 chains, 2894 scan flops; PASS coiba_jbr: 40 chains, 15272 scan flops
  utilization 52.13% (target 53% within 2 points)
  west pins -> SRAM A_DIN longest 4 (bound 4): latency_bounds: PASS
  reset_xcheck: PASS jbr_link and coiba_jbr (451 and 583 checks)

The trunk rule, pending as before::

  jbr_link   link_clk: 122 trunk nets, 380 leaf nets, 19 trunk nets in violation   (r30: 19)
  coiba_jbr  link_clk: 1625 trunk nets, 633 leaf nets, 800 trunk nets in violation (r30: 797)
  coiba_jbr  apb_clk:  146 trunk nets, 64 leaf nets, 56 trunk nets in violation    (r30: 56)

Six of the 14 diode nets are trunk nets (clock_trunk rule); routing them again on their guides
added 3 top ``link_clk`` nets in violation, read by comparing r33's and r34's reports line by line::

  clknet_2_1__leaf_u_err_counters\/g_link\[2\].bank_clk_copy2  ...  VIOLATION 2.3 um on Metal2; 4.5 um on Metal3
  clknet_4_5__leaf_u_err_counters\/g_link\[2\].bank_clk        ...  VIOLATION 2.6 um on Metal3
  clknet_4_9__leaf_u_err_counters\/g_link\[2\].bank_clk_copy1  ...  VIOLATION 4.5 um on Metal3

and lengthened the Metal3 of three that were already in violation (``word_clk[1]`` 1.2 to 4.2 um,
``g_link[3].bank_clk`` 5.5 to 8.1 um, ``clknet_leaf_90_link_clk_strip_regs`` 3.6 to 12.9 um). All
six are diode nets: the step's guide stack on Metal1 to Metal3 spans the gate and its diode, and
the router joins the diode there on Metal2 and Metal3, where the trunk guides of
detail_route.tcl give a trunk net's pins a stack up to Metal5 over each pin alone. A stack of that
kind at each diode of a trunk net was not tried.

The release bars
----------------

``signoff run signoff/NAME.toml --release`` on both levels in the same checkout, each with its own
``--out`` folder under build/signoff_release and 4 threads, started at 15:34 UTC, beside ``make
handoff-bad`` and, from 15:40, ``make ci`` in another clone (run b09). The
partition's::

  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's, on the one item that is open at the recorded bars::

  FAIL  electrical   18 of 19 items passed, 639 s
  figures: ... power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51883 hold_slack_ns=0.037945 ...
  SIGNOFF FAIL coiba_jbr (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

What this run shows
-------------------

- The strict antenna deck passes at both levels: the gate at 201.4 and the 13 others above 0.9
  of the flow's limit each have a diode, joined to its net by the detailed router, with setup
  +0.0003 ns and hold -0.0002 ns against r30 at sign-off.
- The partition and the top's flow before its ECO repeat r30 to the figure.
- A slip in this run's checkout: ``make images-routed-top`` was started in the same checkout at
  the end of ``make signoff`` without the ``TOP_VIEWS`` that ``make signoff`` gives, so the top's
  flow saw its inputs changed and began again from synthesis on the partition's other views,
  beside ``make handoff``, which then stopped on the shared stage (record h06). Both were stopped;
  the ECO's results and the views, which every check above had read, were not touched (their
  files still date from 14:49 and 14:50), and the base stages up to global routing in that folder
  are now from the stopped build. The layout picture was drawn by the same script
  (flow/jbr_link/layout_image.tcl) on eco/6_final.odb, without make.
