r26: release 1.0, make signoff from a clean checkout and the release bars
===========================================================================

``make signoff`` (flow/signoff.mk, flow/signoff_all.sh) was run in a fresh clone of the repository
at commit 4077c8c, with no build folder and the installed tools only, on a build machine of 15
cores that had just been set up anew: an earlier start of the same run, on the machine before,
was cut off with it and left nothing. Commit 4077c8c carries, since run r23, the TopMetal1 tracks
closed beside the supply straps for both routers (cc85fcd, trial r25), the ECO stage's slew
buffer beside a far driver (cbece41) and the views, hand-off and ECO extracting as sign-off does
(75811b0). The stages and their thread counts are those of the committed flows; nothing was set
by hand.

The run, release 1.0
--------------------

It ran to its end in 1 hour 58 minutes (12:41 to 14:39 UTC)::

  PASS synth-link 21 s
  PASS synth-top 18 s
  PASS views-link 1744 s
  PASS top-link-views 1 s
  PASS signoff-link 1194 s
  PASS views-top 4057 s
  PASS latency 6 s
  PASS xcheck 12 s
  PASS xcheck-netlist 20 s
  PASS scan-shift-link 14 s
  PASS scan-shift-top 108 s
  PASS utilization-link 1 s
  FAIL check-trunk-link 2 s
  FAIL trunk-report-top 3 s
  PASS clock-report-top 118 s
  PASS flat-timing 120 s
  PASS checks-top-bad 4 s
  PASS reports-bad 3 s
  FAIL signoff-top 1214 s
  16 passed, 3 failed

The partition
~~~~~~~~~~~~~

The partition was built as in run r23 and came out the same: its routed picture is identical
byte for byte to r23's (runs/images/r23_jbr_link_routed.png), and its sign-off figures are r23's::

  figures: bench_payload_bits_per_cycle=128 synth_cells=18267 die_area_um2=1.5431e+06 ...
           power_mw=77.593 period_ns=7.5 setup_slack_ns=0.06002 hold_slack_ns=0.015406 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in this clone, since the lock is compared only where the
project's lock folder lies beside the checkout (in the main checkout ``signoff lock`` passes).

The top
~~~~~~~

Global routing ended with no overflow on any layer (TopMetal1 21% used), and the flow's report
at global route gave::

  data       0.820       0.000        0  u_param_commit/active_release[99]$_DFF_PN0_/Q -> u_link3/cfg_offset[3]
  feeds      0.332       0.000        0  u_link_reset/stages[1]$_DFF_PN0_/Q -> u_link3/link_rst_n
  electrical: 9 slew, 0 capacitance violations, 0 nets over a fanout of 8
  hold at fast: wns 0.025 ns, tns 0.000 ns, 0 failing

The first detailed route (23 minutes) reached 0 violations in 5 passes, and its antenna rounds
ended with none (run r23, before cc85fcd: 17 after 20 passes and 31 after the antenna round). The
ECO stage (flow/jbr_link/eco.tcl) then ran through on its first invocation, with sign-off's
extraction at each corner::

  before   hold  fast  worst  -0.1016 ns at u_apb_regfile/shadow_param0[75]$_DFF_PN1_/SCD, 6 endpoints below 0
  before   slew  15 pins over the limit, worst wire8248/A 1.1254
  after    setup slow  worst   0.6435 ns at u_link3/link_rst_n, 0 endpoints below 0
  after    hold  fast  worst   0.0442 ns at u_param_commit/g_link[3].staged_param1[19]$_DFF_P_/SCD, 0 endpoints below 0
  after    slew  0 pins over the limit, worst

Eight of the 15 slew pins were on the partitions' status outputs to the strip, about 530 um from
their loads; each got a buffer beside its driver (cbece41)::

  [INFO FLW-0986] Slew emb_error\[5\]: buffer eco_slew_3 beside its driver, 549 um from the loads at (163.5, 1050.6) um.
  [INFO FLW-0988] Slew emb_error\[5\]: driver jbr_link to jbr_link, 1.1254 to 0.0883 ns.

The ECO's reroute of 669 nets ended with 0 violations.

.. image:: images/r26_coiba_jbr_routed.png

*The top of release 1.0, routed and mended by its ECO stage (layout r26): the strip of top logic
along the north edge, the four partition bands, the clock corridor down the middle.*

The own checks on the final databases::

  flat timing at slow: setup worst slack 0.469 ns, hold worst slack 0.183 ns, 0 failing endpoints
  flat timing at fast: setup worst slack 2.379 ns, hold worst slack 0.027 ns, 0 failing endpoints
  link_clk at slow, 14944 registers: skew 0.327 ns (target 0.70), insertion delay 2.792 ns (target 5.10)
  link_clk at fast, 14944 registers: skew 0.265 ns (target 0.70), insertion delay 1.279 ns (target 5.10)
  scan_shift: PASS jbr_link: 8 chains, 2894 scan flops, clocks link_clk
  scan_shift: PASS coiba_jbr: 40 chains, 15272 scan flops, clocks apb_clk, link_clk
  utilization 52.10% (target 53% within 2 points)
  west pins -> SRAM A_DIN 4 (bound 4), read address -> SRAM -> east pins 11 (bound 12): latency_bounds: PASS
  reset_xcheck: PASS coiba_jbr (RTL) and (netlist): 583 checks

The trunk rule fails at both levels (``signoff/pending``, trunk-rule)::

  jbr_link   link_clk: 122 trunk nets, 380 leaf nets, 22 trunk nets in violation
  coiba_jbr  link_clk: 1582 trunk nets, 624 leaf nets, 740 trunk nets in violation
  coiba_jbr  apb_clk:  157 trunk nets, 64 leaf nets, 63 trunk nets in violation

The top's sign-off in this run ended::

  FAIL  electrical   18 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row coiba_jbr:electrical:slew/*: remove the row
        fail port_buffers: 1168 ports meet logic with no buffer or pad between ... [open: ...]
  figures: ... power_mw=324.63 period_ns=7.5 setup_slack_ns=0.64677 hold_slack_ns=0.044245 timed_endpoints=19382 ...
  SIGNOFF FAIL coiba_jbr (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults, record

The slew pins that the row listed are gone, so the row itself failed. Commit 714ab01 removes it,
and the clone was fast-forwarded to 714ab01, which changes no input of any stage (the pending list
and the Makefile's check of ``FLOW_HOME`` and ``PDK_ROOT``), before the runs below.

After the run, at commit 714ab01
--------------------------------

The top's sign-off was run again, with the command of ``make signoff-top`` at 6 threads instead
of 8 (``signoff run signoff/coiba_jbr.toml -j 6 --record``, 1,248 s), on the same databases::

  OPEN  electrical   18 of 19 items passed
        fail port_buffers: 1168 ports meet logic with no buffer or pad between: rxc_l0_block[0], ... [open: ...]
  figures: bench_payload_bits_per_cycle=128 synth_cells=14325 die_area_um2=7.2799e+06 core_area_um2=7.163e+06
           cell_area_um2=4.4221e+05 wire_length_um=1.7897e+06 power_mw=324.63 period_ns=7.5 setup_slack_ns=0.64677
           hold_slack_ns=0.044245 timed_endpoints=19382 exceptions=10 excepted_endpoints=1276 max_delays_ns=7.5
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

Its other figures: IR drop 0.252% on VSS and 0.226% on VDD (at most 0.8%), port skew 0.143 ns on
``link_clk`` and 0.154 ns on ``apb_clk`` at slow, clock slew 110.8 ps at typical (at most 150),
coverage 99.79% of lines and 98.87% of branches, mutants 29 of 30 and 20 of 20 (survivor 4,
``read_valid_q``, killed by a unit bench, b07), LVS over 68,653 instances, 24,176 nets and 1,342
ports, and the levels check reading the partition's PASS. runs/signoff.csv is as these two
recorded runs wrote it: the partition's row from ``make signoff`` and the top's from this run
(the same figures as its first run), and the release commit holds that file unchanged.

``make handoff`` in the same clone (record h04) ran its flows' sub-make, which had nothing to do
(no stage hash changed), and built the hand-off folder.

The release bars, ``signoff run signoff/NAME.toml --release`` on both levels, each with its own
``--out`` folder under build/signoff_release. The partition's started when ``make signoff``
ended, before the fast-forward (its inputs are the same at both commits), 798 s at 4 threads::

  figures: ... power_mw=77.593 period_ns=7.5 setup_slack_ns=0.06002 hold_slack_ns=0.015406 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's first release run started beside it with the stale slew row and was stopped; it was
started again at 714ab01 (1,148 s at 4 threads)::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1168 ports meet logic with no buffer or pad between: ...
  PASS  record       16 of 16 items passed
  SIGNOFF FAIL coiba_jbr (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

Under ``--release`` an item on the pending list fails, so the top's one open item makes its
release run fail. Release 1.0 goes out with that item listed in signoff/pending and the README.

CI in a fresh clone at 4077c8c, ``HOME`` empty, ``bash .ci/run`` beside the run above: 16
passed, 0 failed, in 33 minutes. Commit e0315a9, after it, adds the Makefile's check of
``FLOW_HOME`` and ``PDK_ROOT`` and sets both in .ci/run; that was checked with ``make -n ci``
with each unset or wrong, and CI was not run again on it.

What is open after this run
---------------------------

- The top's port buffers (signoff/pending): 1,168 west and east ports.
- The trunk rule at both levels (signoff/pending): 22 of 122 partition nets, 740 of 1,582 and
  63 of 157 top nets.
- The partition's ECO stage is not in its chain; this layout meets hold and slew without it.
