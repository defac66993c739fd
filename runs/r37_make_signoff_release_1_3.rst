r37: make signoff and make handoff from a clean checkout at bff3558, release 1.3
================================================================================

``make signoff`` in a fresh clone of commit bff3558 with an empty build folder, on a machine
rebuilt since run r36 (15 cores, 47 GB; nothing of earlier builds was left on it), from 20:47 UTC,
then ``make handoff`` in the same checkout. The commit's build inputs are those of cd079c7 (run
r36); the commit after it changes only records and notes. The stages and thread counts are the
committed ones; nothing was set by hand. Run b10 (``make ci`` in another clone) ran beside it from
20:47 to 21:12, and from 21:23 the trial global routes of run r38 (four threads each, in other
folders).

::

  PASS synth-link 15 s
  PASS synth-top 11 s
  PASS views-link 1245 s
  PASS top-link-views 1 s
  PASS signoff-link 864 s
  PASS views-top 3459 s
  PASS latency 6 s
  PASS xcheck 9 s
  PASS xcheck-netlist 19 s
  PASS scan-shift-link 15 s
  PASS scan-shift-top 100 s
  PASS utilization-link 2 s
  FAIL check-trunk-link 3 s
  FAIL trunk-report-top 3 s
  PASS clock-report-top 118 s
  PASS flat-timing 112 s
  FAIL signoff-top 1048 s
  PASS antenna-strict 939 s
  PASS checks-top-bad 2 s
  PASS reports-bad 4 s

It took 1 hour 41 minutes (20:47 to 22:28 UTC). ``signoff-top`` fails in this summary because
``make signoff`` asks each level for SIGNOFF PASS, and the top ends SIGNOFF OPEN on its pending row
(port buffers). The two trunk steps fail on the trunk rule, as in every run since r26.

The run repeats r36, which was built partly on r35's stages: the top's routed database before its
ECO has the checksum prefix of r33 and r35 in the flow's log (``5_2_route ... 37d95e616d1084313452``),
the ECO's antenna step the same lines (14 gates, 14 diodes, 54 guides of which 6 diodes on trunk
nets, 0 gates above 0.9 after), and both sign-off runs wrote runs/signoff.csv as r36 had, so the
checkout stayed clean. The routed top's picture drawn by flow/jbr_link/layout_image.tcl from this
run's eco/6_final.odb is byte for byte r36's (``cmp`` with runs/images/r36_coiba_jbr_routed.png),
so no new picture is committed.

::

  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 ...
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record
  figures: ... power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51883 hold_slack_ns=0.037953 timed_endpoints=19382 ...

The top's ECO on sign-off's extraction (eco/6_eco.rpt)::

  before   hold  fast  worst  -0.0236 ns at u_err_counters/g_link[2].status[0]$_DFF_PN0_/SCD, 6 endpoints below 0
  before   slew  10 pins over the limit, worst link_diode_297/A 1.1021
  after    setup slow  worst   0.5188 ns at u_param_commit/g_link[0].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  fast  worst   0.0380 ns at u_param_commit/active_lmfc_load[22]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

The project's own checks::

  flat timing at slow: setup 0.464 ns, hold 0.124 ns; at fast: setup 2.298 ns, hold 0.038 ns
  skew 0.344 ns (target 0.70), insertion delay 2.884 ns (target 5.10)   CLOCK PASS hierarchy at slow
  skew 0.257 ns (target 0.70), insertion delay 1.312 ns (target 5.10)   CLOCK PASS hierarchy at fast
  0 markers in 31 rules (.../jbr_link_antenna_strict.lyrdb)    ANTENNA-STRICT PASS
  0 markers in 31 rules (.../coiba_jbr_antenna_strict.lyrdb)   ANTENNA-STRICT PASS
  jbr_link   link_clk: 122 trunk nets, 380 leaf nets, 19 trunk nets in violation
  coiba_jbr  link_clk: 1625 trunk nets, 633 leaf nets, 800 trunk nets in violation
  coiba_jbr  apb_clk:  146 trunk nets, 64 leaf nets, 56 trunk nets in violation

The top's trunk nets in violation, by the cells that drive them (net names of the report): 528
link_clk and 18 apb_clk leaf delay nets and 40 and 9 branch delay nets of the balance, 210 and 23
nets of the tree builder (``clknet_*``), 3 of the fanout split and 19 and 6 others. Run r38 starts
from this count.

``make handoff`` in the same checkout after ``make signoff`` (22:28 to 22:34 UTC); its flows had nothing to do::

  handoff-check: 25 of 25 passed
  MANIFEST: partition from .../jbr_link/base/6_final.odb of 2026-12-22 21:05 UTC; top from .../coiba_jbr/eco/6_final.odb of 2026-12-22 22:04 UTC
  MANIFEST: 40 files; checkout bff3558a11f746722b4f6655fd8166fe2a1f53e7 (clean)

``make handoff-bad`` was not run: its checks and cases are those of record h06, where each of the
13 bad cases failed, and no commit since has changed them.

The release bars
----------------

``signoff run signoff/NAME.toml -j 4 --release`` on both levels in the same checkout after ``make
handoff``, each with its own ``--out`` folder under build/signoff_release, from 22:45 to 23:03 UTC,
on the checkout brought to f9ce3d4 (which adds only records and notes, so no stage's input
changed). The partition's::

  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's, on the one item that is open at the recorded bars::

  FAIL  electrical   18 of 19 items passed, 248 s
  figures: ... power_mw=324.78 period_ns=7.5 setup_slack_ns=0.51883 hold_slack_ns=0.037953 timed_endpoints=19382 ...
  SIGNOFF FAIL coiba_jbr (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults
