r42: make signoff and make handoff from a clean checkout at 3d89051, release 1.4
================================================================================

``make signoff`` in a fresh clone of commit 3d89051 with an empty build folder, from 04:48 UTC,
then ``make handoff`` in the same checkout. Commit 3d89051 puts back the top's delay chains laid
against their loads (runs r38 to r40, runs/r40_chain_rows.patch) and mends the ECO's antenna step
that had stopped r40, and lowers the ECO's slew selection (below). The stages and thread counts
are the committed ones; nothing was set by hand. Trial global routes of run r41 ran in other
folders until 04:50, and run b11 (``.ci/run`` in another clone) from 06:21.

::

  PASS synth-link 18 s
  PASS synth-top 16 s
  PASS views-link 1041 s
  PASS top-link-views 1 s
  PASS signoff-link 745 s
  PASS views-top 3190 s
  PASS latency 8 s
  PASS xcheck 12 s
  PASS xcheck-netlist 26 s
  PASS scan-shift-link 17 s
  PASS scan-shift-top 117 s
  PASS utilization-link 3 s
  FAIL check-trunk-link 2 s
  FAIL trunk-report-top 4 s
  PASS clock-report-top 144 s
  PASS flat-timing 144 s
  FAIL signoff-top 1167 s
  PASS antenna-strict 1216 s
  PASS checks-top-bad 4 s
  PASS reports-bad 5 s

It took 1 hour 39 minutes (04:48 to 06:27 UTC). ``signoff-top`` fails in this summary because
``make signoff`` asks each level for SIGNOFF PASS, and the top ends SIGNOFF OPEN on its pending
row (port buffers). The two trunk steps fail on the trunk rule, as in every run since r26.

The partition is release 1.3's: its sign-off figures are r37's to the last digit. The top repeats
r40 up to its detailed route: the clock tree stage's database and the routed top before the ECO
have r40's checksum prefixes in the flow's log (``4_1_cts ... ae545535dce2563af53d``, ``5_2_route
... f3dd586a96c1d0d652f9``)::

  [INFO FLW-0976] 783 delay chains laid in a row: 488 against their load, 294 near it (at most 43.6 um away), 1 left to the legalizer.
  [INFO FLW-0977] The spine's 4 nets and 889 clock nets with their two pins within 1.5 um are left out of global routing.

Global routing met no overflow after 38 passes, as in r40.

The ECO
-------

r40's ECO had stopped (FLW-0947) on ``u_param_commit/active_param2[2]$_DFF_PN0_/CLK``. That pin's
ratio lies on Metal2, on a 225 um run from its leaf buffer, and the diode that the step placed
beside the gate was joined to it by a Metal3 strap, which leaves Metal2's ratio as it was
(196.26 against 200 before and after). A diode for a gate whose ratio lies on Metal2 now goes on
the nearest free site under the gate's own Metal2 wire, where the router joins it on Metal2, and
its guides stop at Metal2 (``flow/coiba_jbr/antenna_eco.tcl``). Run on r40's routed top at four
threads, outside make, this ended with 0 gates above the share and left 3 pins of one partition
status net (``blk_lock[4]``) at 1.04 ns of slew on sign-off's extraction, a net that the ECO had
not taken. The ECO therefore takes nets from 0.8 ns (was 0.85) and repairs them to 0.75 ns (was
0.8). In this run, at the flow's eight threads::

  [INFO FLW-0942] 20 gates above 0.9 of the flow's cumulative antenna limit.
  [INFO FLW-0944] Placed 20 diodes on 20 nets, 5 of them under the gate's own wire.
  [INFO FLW-0945] 73 guides added (9 diodes on trunk nets); 20 nets are routed again on their guides.
  [INFO FLW-0946] 0 gates above 0.9 after the diodes.

The ECO on sign-off's extraction (eco/6_eco.rpt)::

  before   hold  fast  worst  -0.1260 ns at u_apb_regfile/shadow_param0[64]$_DFF_PN1_/SCD, 16 endpoints below 0
  before   slew  27 pins over the limit, worst ANTENNA_14/A 1.2536
  after    setup slow  worst   0.3643 ns at u_param_commit/g_link[2].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  fast  worst   0.0381 ns at u_param_commit/active_param2[84]$_DFF_PN0_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

``blk_lock[4]`` was not taken by the ECO in this run either, and sign-off found no pin over the
slew limit.

Results
-------

::

  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 ...
  OPEN  electrical   18 of 19 items passed
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record
  figures: ... power_mw=324.67 period_ns=7.5 setup_slack_ns=0.36431 hold_slack_ns=0.038127 timed_endpoints=19382 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 1.3)
     - r42 (release 1.4)
   * - Top setup at slow, sign-off
     - +0.519 ns
     - +0.364 ns
   * - Top hold at fast, sign-off
     - +0.038 ns
     - +0.038 ns
   * - Top IR drop, port skew
     - 0.254%, 0.175 ns
     - 0.217%, 0.150 ns
   * - Flat timing at slow, setup and hold
     - +0.464, +0.124 ns
     - +0.364, +0.199 ns
   * - Flat timing at fast, setup and hold
     - +2.298, +0.038 ns
     - +2.378, +0.038 ns
   * - Skew at slow and fast, insertion at most
     - 0.344, 0.257, 2.884 ns
     - 0.331, 0.290, 2.831 ns
   * - Top trunk nets in violation, ``link_clk``
     - 800 of 1,625
     - 300 of 1,625
   * - Top trunk nets in violation, ``apb_clk``
     - 56 of 146
     - 43 of 146
   * - Partition trunk nets in violation
     - 19 of 122
     - 19 of 122
   * - Top hold before the ECO, fast
     - -0.024 ns, 6 endpoints
     - -0.126 ns, 16 endpoints
   * - Diodes of the ECO's antenna step
     - 14
     - 20
   * - Strict antenna deck, both levels
     - 0 markers
     - 0 markers

Scan shift (8 and 40 chains), latency (4 and 11 by the longest path), the four-state reset check
on RTL and netlist, and partition utilization (52.13%) passed as in r37. By net name, 202 of the
top's 343 trunk nets in violation are the tree builder's (``clknet_*``) and 122 delay nets of the
balance (r37: 233 and 595). runs/signoff.csv changed in the top's rows only (setup, hold, power,
cell area, wire length).

.. image:: images/r42_coiba_jbr_routed.png

*The routed top after its ECO stage, drawn by flow/jbr_link/layout_image.tcl from this run's
eco/6_final.odb.*

``make handoff`` in the same checkout after ``make signoff`` (06:29 to 06:37 UTC); its flows had
nothing to do::

  handoff-check: 25 of 25 passed
  MANIFEST: partition from .../jbr_link/base/6_final.odb of 2026-12-23 05:04 UTC; top from .../coiba_jbr/eco/6_final.odb of 2026-12-23 05:57 UTC
  MANIFEST: 40 files; checkout 3d89051101e60eefaf724013067f68bdeee93df8 (1 tracked files modified)

The modified file is runs/signoff.csv, which the recorded sign-off runs had written. ``make
handoff-bad`` was not run: its checks and cases are those of record h06, and no commit since has
changed them.

The release bars
----------------

``signoff run signoff/NAME.toml -j 4 --release`` on both levels in the same checkout after ``make
handoff``, each with its own ``--out`` folder under build/signoff_release, side by side from 06:38
to 07:00 UTC. The partition's::

  figures: ... power_mw=77.589 period_ns=7.5 setup_slack_ns=0.046895 hold_slack_ns=0.015254 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's, on the one item that is open at the recorded bars::

  FAIL  electrical   18 of 19 items passed, 289 s
  figures: ... power_mw=324.67 period_ns=7.5 setup_slack_ns=0.36431 hold_slack_ns=0.038127 timed_endpoints=19382 ...
  SIGNOFF FAIL coiba_jbr (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

What was not checked
--------------------

The top's hold before its ECO is worse than r37's (16 endpoints to -0.126 ns against 6 to -0.024
ns), which the ECO mended; why the chain rows cost that hold was not traced. The antenna step's
fallback, a diode beside its gate where no site under the gate's Metal2 is free, did not occur in
this run. The leaf buffer 225 um from its four registers, whose Metal2 run stopped r40's ECO, was
not looked into.

Commit 8687a01, after this run, merges code that 3d89051 had repeated: the antenna step's walk
over a net's wire segments and the one in ``link_eco_low_trunk`` (flow/jbr_link/eco.tcl) now share
``::link_wire_segments``, and clock_balance.tcl looks up a clock cell's input in one procedure. It
is meant to change no result. On a copy of this run's databases in a clone of 8687a01, outside
make and at eight threads, the top's clock tree stage wrote a database with this run's checksum
(``4_1_cts.odb``, sha1 ae545535dce2563af53d...), and the ECO wrote the same log as this run's but
for times and paths (20 diodes, 5 under their gate's wire, 0 gates above 0.9 after) and a
``6_1_fill.odb`` whose DEF is byte for byte this run's. The two .odb files themselves differ, in
bytes that the DEF does not carry; that difference was not traced. Sign-off was not run again on
8687a01. The partition's ECO (``make eco-link``), which also calls ``link_eco_low_trunk``, was not
run.
