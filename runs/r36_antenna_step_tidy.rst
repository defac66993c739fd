r36: the top's antenna step made one with the ECO's route, and trunk diodes given a stack of their own
=====================================================================================================

``make signoff`` at commit cd079c7 in run r35's checkout, from 19:06 to 19:56 UTC, then ``make
handoff`` there (record h07). The commit changes only the top's ECO stage: the ECO's detailed
route and its antenna rounds become one procedure (``::link_eco_route`` in flow/jbr_link/eco.tcl),
which the top's antenna step (flow/coiba_jbr/antenna_eco.tcl) calls in place of its own copy of
those lines; the step makes its guides through ``add_guide`` of flow/coiba_jbr/detail_route.tcl,
keeps one list of the nets, gates and diodes that it joins, and reads each verbose antenna
report once and removes it; and a diode on a trunk net (clock_trunk rule) gets a stack of guides
of its own, Metal1 to Metal5 over its pin and 1.2 um round it, as detail_route.tcl gives every
pin of a trunk net, in place of the Metal1 to Metal3 box over gate and diode that r34 gave every
diode. Every stage before the top's ECO had its inputs' content unchanged and was not run again
(they are run r35's, from a clean checkout at the build inputs of release 1.2). The partition's
ECO stage (``make eco-link``) also reads eco.tcl, is not in ``make signoff``'s chain, and was not
run. The thread counts are the committed ones.

::

  PASS synth-link 0 s
  PASS synth-top 1 s
  PASS views-link 1 s
  PASS top-link-views 1 s
  PASS signoff-link 933 s
  PASS views-top 1607 s
  PASS latency 3 s
  PASS xcheck 11 s
  PASS xcheck-netlist 21 s
  PASS scan-shift-link 14 s
  PASS scan-shift-top 101 s
  PASS utilization-link 2 s
  FAIL check-trunk-link 2 s
  FAIL trunk-report-top 4 s
  PASS clock-report-top 117 s
  PASS flat-timing 125 s
  FAIL signoff-top 1044 s
  PASS antenna-strict 974 s
  PASS checks-top-bad 2 s
  PASS reports-bad 4 s

``signoff-top`` fails in this summary because ``make signoff`` asks each level for SIGNOFF PASS,
and the top ends SIGNOFF OPEN on its pending row (port buffers), as in r34 and r35.

The antenna step
----------------

From build/flow_top/logs/.../eco/6_0_eco.log::

  [INFO FLW-0942] 14 gates above 0.9 of the flow's cumulative antenna limit.
  [INFO FLW-0944] Placed 14 diodes on 14 nets.
  [INFO FLW-0945] 54 guides added (6 diodes on trunk nets); 14 nets are routed again on their guides.
  [INFO DRT-0199]   Number of violations = 34.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0946] 0 gates above 0.9 after the diodes.

The 14 gates are r34's, with the same ratios (eco/6_antenna_eco.rpt). 54 guides: three for each
of the 8 other diodes and five for each of the 6 trunk diodes. The ECO's report folder now holds
4.8 MB, against 177 MB in r34's, which kept three copies of the verbose antenna report of 60 MB.

The ECO's figures on sign-off's extraction after the step (eco/6_eco.rpt)::

  after    setup slow  worst   0.5188 ns at u_param_commit/g_link[0].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  slow  worst   0.1238 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    setup fast  worst   1.6305 ns at u_link3/link_rst_n, 0 endpoints below 0
  after    hold  fast  worst   0.0380 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

The strict antenna deck on both levels' GDS::

  0 markers in 31 rules (build/reports/antenna/jbr_link_antenna_strict.lyrdb)
  ANTENNA-STRICT PASS
  0 markers in 31 rules (build/reports/antenna/coiba_jbr_antenna_strict.lyrdb)
  ANTENNA-STRICT PASS

.. image:: images/r36_coiba_jbr_routed.png

*The top after its ECO stage and antenna step (layout r36), drawn by flow/jbr_link/layout_image.tcl
on eco/6_final.odb without make; at this scale it does not differ from r34's.*

The trunk rule
--------------

::

  jbr_link   link_clk: 122 trunk nets, 380 leaf nets, 19 trunk nets in violation   (r34: 19)
  coiba_jbr  link_clk: 1625 trunk nets, 633 leaf nets, 800 trunk nets in violation (r34: 800)
  coiba_jbr  apb_clk:  146 trunk nets, 64 leaf nets, 56 trunk nets in violation    (r34: 56)

The stack at each trunk diode did not take back the three nets that r34's step added: the set of
nets in violation is r34's, net for net (the two reports compared by name). Four diode nets
changed their Metal2 and Metal3 (r34, then r36): ``clknet_leaf_90_link_clk_strip_regs`` Metal3
12.9 to 9.3 um, ``g_link[2].bank_clk_copy2`` leaf Metal2 2.3 and Metal3 4.5 to Metal3 3.1 um, and
two others only on Metal4 and Metal5. The wires of two of them, read from the database::

  clknet_4_5__leaf_u_err_counters\/g_link\[2\].bank_clk
    top_antenna_8 A           (291.74, 2249.67)-(292.41, 2251.78)
    link_clk_leaf_delay84 A   (294.555, 2250.59)-(294.94, 2250.97)
    Metal3 (292.22, 2249.84)-(294.82, 2250.04)
  clknet_4_9__leaf_u_err_counters\/g_link\[3\].bank_clk
    top_antenna_9 A           (540.86, 2257.23)-(541.53, 2259.34)
    link_clk_leaf_delay120 A  (543.675, 2258.15)-(544.06, 2258.53)
    Metal3 (541.34, 2259.5)-(543.94, 2259.7)

Each diode stands about 2.1 um from its gate, after legalization, and the router joins the two by
a Metal3 piece of 2.6 um that runs 0.3 um past the trunk rule's 2 um allowance at each pin. The
detailed router takes its guides by whole routing cells (7.2 um here), so a stack over the diode's
pin alone still gives it Metal3 next to the gate. What would take these nets back is a diode
within about 1.7 um of its gate; that was not tried.

Sign-off
--------

The partition's (8 threads, 933 s), as in r30 to r35::

  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 exceptions=4 excepted_endpoints=16
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's (8 threads, 1,044 s)::

  OPEN  electrical   18 of 19 items passed, 47 s
        fail port_buffers: 1168 ports meet logic with no buffer or pad between: rxc_l0_block[0], ... [open: ...]
  figures: bench_payload_bits_per_cycle=128 synth_cells=14325 die_area_um2=7.2799e+06 core_area_um2=7.163e+06
           cell_area_um2=4.4717e+05 wire_length_um=1.7928e+06 power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51883
           hold_slack_ns=0.037953 timed_endpoints=19382 exceptions=10 excepted_endpoints=1276 max_delays_ns=7.5
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

against r34's setup of +0.51883 ns and hold of +0.037945 ns. From its report
(build/signoff/coiba_jbr/report.json): routing, DRC (0), LVS, the antenna item and parasitics
pass; IR drop 0.254%; coverage 99.79% of lines and 98.87% of branches; mutants 96.7% and control
mutants 100%. runs/signoff.csv holds both levels' rows as these two runs wrote them (the top's
hold and power changed in the last digit).

The own checks
--------------

::

  flat timing at slow: setup 0.464 ns, hold 0.124 ns, 0 failing endpoints
  flat timing at fast: setup 2.298 ns, hold 0.038 ns, 0 failing endpoints
  link_clk at slow: skew 0.344 ns (target 0.70), insertion delay 2.884 ns (target 5.10)
  link_clk at fast: skew 0.257 ns (target 0.70), insertion delay 1.312 ns (target 5.10)
  scan_shift: PASS jbr_link: 8 chains, 2894 scan flops; PASS coiba_jbr: 40 chains, 15272 scan flops
  utilization 52.13% (target 53% within 2 points)
  latency bounds and the four-state reset check (451 and 583 checks): PASS

What this run shows
-------------------

- The step's tidied form repeats r34's outcome: the same 14 gates, every one below 0.9 of the
  limit after its diode, no strict-antenna marker at either level, and the same sign-off figures
  but for 8 fs of the top's hold.
- The stack at a trunk diode is not enough for the trunk rule: the joins between diode and gate
  are placement, not guides.
