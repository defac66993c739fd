r33: make signoff from a clean checkout at 3ecce48; the top's antenna step left its diodes open
===============================================================================================

``make signoff`` was run in a fresh clone of commit 3ecce48 with an empty build folder, on 15
cores, from 12:42 to 14:04 UTC (1 hour 22 minutes), beside run b08 (make ci) for its first 23
minutes; ``make handoff`` followed in the same checkout. The stages and thread counts are the
committed ones; nothing was set by hand. Over release 1.1 (run r30) the commit adds the top's
antenna step after the ECO's detailed route (flow/coiba_jbr/antenna_eco.tcl), in the form that
kept every wire, and the hand-off's check of the timing models' corner order.

The run
-------

::

  PASS synth-link 18 s
  PASS synth-top 14 s
  PASS views-link 1047 s
  PASS top-link-views 1 s
  PASS signoff-link 768 s
  PASS views-top 2844 s
  PASS latency 5 s
  PASS xcheck 8 s
  PASS xcheck-netlist 16 s
  PASS scan-shift-link 11 s
  PASS scan-shift-top 80 s
  PASS utilization-link 2 s
  FAIL check-trunk-link 2 s
  FAIL trunk-report-top 2 s
  FAIL clock-report-top 30 s
  FAIL flat-timing 73 s
  FAIL signoff-top 829 s
  FAIL antenna-strict 781 s
  PASS checks-top-bad 2 s
  PASS reports-bad 3 s

The partition repeated r30 to the figure: SIGNOFF PASS, 28 checks, setup +0.046895 ns, hold
+0.015254 ns, 13,806 timed endpoints, utilization 52.13%, no strict-antenna marker. The top's
global route repeated r30's (no overflow, 261,991 of 1,162,867 resources used), and its ECO stage
repeated r30's up to the new step: detailed route 9,357, 2,244, 1,936 ... 0 violations, the
flow's antenna round, and the ECO's figures after its route (setup +0.5185 ns at slow, hold
+0.0381 ns at fast, 0 slew pins).

The antenna step
~~~~~~~~~~~~~~~~

::

  [INFO FLW-0942] 14 gates above 0.9 of the flow's cumulative antenna limit.
  [INFO FLW-0944] Placed 14 diodes on 14 nets.
      Completing 10% with 0 violations.
      ...
      Completing 100% with 0 violations.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0946] 14 gates above 0.9 after the diodes.

The detailed router had nothing to route: it routes again only nets without a wire or with a
violation, and the 14 nets kept their wires, so the 14 diodes' pins stayed open. The step did not
stop on it, and the flow's ``design_is_routed`` passes a net that has a wire whatever its pins.
The checks after it found it:

- ``clock-report-top`` and ``flat-timing``: ``28 driven nets have no parasitics, for example
  ... top_antenna_12/A ... top_antenna_7/A ...``;
- the top's sign-off (``signoff run signoff/coiba_jbr.toml --record``, 8 threads, 829 s)::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 14 of 24161 loaded nets have no or partial parasitics (unrouted or open?): active_param1\[92\], ...
    FAIL  routing      5 of 6 items passed
          fail opens: 14 of 24172 signal nets open: u_err_counters/g_link[3].start[0] (top_antenna_2/A on Metal1 at 978.745 2114.925 um does not reach u_err_counters/place6171/A), ...
    FAIL  lvs          9 of 10 items passed
          fail opens: 14 opens: u_apb_regfile/_1006_ is in 2 pieces, the smallest with top_antenna_1/A (799.92, 2198.07), ...
    OPEN  electrical   18 of 19 items passed
          fail port_buffers: 1168 ports meet logic with no buffer or pad between: ...
    SIGNOFF FAIL coiba_jbr (not signed off): 25 passed; failed: routing, lvs, parasitics; open: electrical; ...

- the strict antenna deck: the top's gate of r30 at 201.4, unchanged.

``make handoff`` passed 24 of its 25 checks; ``layout_coiba_jbr`` failed on the sign-off's LVS
verdict. The new corner-order check passed on both levels' models::

  PASS  liberty_corners_jbr_link: LIBERTY-CORNERS PASS: 372 clock-to-output arcs in order; the nearest, txb_l2_data[1] cell_fall, 1.7360 / 1.1355 / 0.8054 ns
  PASS  liberty_corners_coiba_jbr: LIBERTY-CORNERS PASS: 1428 clock-to-output arcs in order; the nearest, txb_l14_data[1] cell_fall, 2.7148 / 1.7738 / 1.2542 ns

The fix
-------

Commit e176d19: each diode's net has its wire taken and is routed again by the detailed router
on its own guides, with a stack of guides on Metal1 to Metal3 over its gate and its diode, 2 um
beyond both; and the step stops (FLW-0947) if a gate that got a diode is still above the share
after the route, which this run's reports would have made it do (bad case in ``make reports-bad``).
A trial of that step on a copy of this run's top folder (8 threads, the ECO stage only)::

  [INFO FLW-0942] 14 gates above 0.9 of the flow's cumulative antenna limit.
  [INFO FLW-0944] Placed 14 diodes on 14 nets.
  [INFO FLW-0945] 42 guides added; 14 nets are routed again on their guides.
  [INFO DRT-0199]   Number of violations = 37.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0946] 0 gates above 0.9 after the diodes.
  after    setup slow  worst   0.5188 ns at u_param_commit/g_link[0].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  fast  worst   0.0380 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

Run r34 takes the commit through ``make signoff`` and the checks.
