r35: make signoff from a clean checkout at c8dc7ea, release 1.2's inputs
========================================================================

``make signoff`` in a fresh clone of commit c8dc7ea with an empty build folder, on 15 cores, from
16:05 UTC, beside run b09 (make ci) until 16:08; ``make handoff`` followed in the same checkout.
The commit's build inputs are those of e176d19 (runs r33 and r34); the commits after it change
only records and notes. The stages and thread counts are the committed ones; nothing was set by
hand.

::

  PASS synth-link 18 s
  PASS synth-top 13 s
  PASS views-link 1231 s
  PASS top-link-views 1 s
  PASS signoff-link 987 s
  PASS views-top 3623 s
  PASS latency 6 s
  PASS xcheck 10 s
  PASS xcheck-netlist 18 s
  PASS scan-shift-link 13 s
  PASS scan-shift-top 114 s
  PASS utilization-link 2 s
  FAIL check-trunk-link 4 s
  FAIL trunk-report-top 3 s
  PASS clock-report-top 113 s
  PASS flat-timing 114 s
  FAIL signoff-top 1012 s
  PASS antenna-strict 1059 s
  PASS checks-top-bad 3 s
  PASS reports-bad 5 s

It took 1 hour 46 minutes (16:05 to 17:51 UTC).

``signoff-top`` fails in this summary because ``make signoff`` asks each level for SIGNOFF PASS,
and the top ends SIGNOFF OPEN on its pending row (port buffers).

The run repeats r34 end to end. The top's routed database before its ECO has the same checksum
prefix in the flow's log as r33's (``5_2_route ... 37d95e616d1084313452``), its global route the
same usage (261,991, no overflow), and the ECO stage's antenna step the same lines (14 gates, 14
diodes, 42 guides, 0 gates above 0.9 after). The top's final DEF
(``eco/6_final.def``) and netlist (``eco/6_final.v``) are byte for byte those of r34 (``cmp``), and
runs/signoff.csv as this run's two sign-off runs wrote it is the same file as r34's.

::

  after    setup slow  worst   0.5188 ns at u_param_commit/g_link[0].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  fast  worst   0.0380 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: ... power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51883 hold_slack_ns=0.037945 timed_endpoints=19382 ...
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

  flat timing at slow: setup 0.464 ns, hold 0.124 ns; at fast: setup 2.298 ns, hold 0.038 ns
  skew 0.344 ns at slow, 0.257 ns at fast, insertion delay at most 2.884 ns
  trunk rule: jbr_link 19 of 122; coiba_jbr 800 of 1,625 link_clk and 56 of 146 apb_clk nets in violation

  0 markers in 31 rules (build/reports/antenna/jbr_link_antenna_strict.lyrdb)
  ANTENNA-STRICT PASS
  0 markers in 31 rules (build/reports/antenna/coiba_jbr_antenna_strict.lyrdb)
  ANTENNA-STRICT PASS

The release bars were not run again on this build; r34's release runs read the same top
(record r34).

``make handoff`` in the same checkout after it (17:51 to 18:00 UTC); its flows had nothing to do::

  handoff-check: 25 of 25 passed
  MANIFEST: 40 files; checkout c8dc7ea89dda5c82c72f5d8f1956036b95d2e7d1 (clean)

The checkout is clean because both sign-off runs wrote runs/signoff.csv exactly as r34 had, which
is the committed file.
