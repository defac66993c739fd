r23: make signoff from a clean checkout, end to end
===================================================

``make signoff`` (flow/signoff.mk, flow/signoff_all.sh) was run in a fresh clone of the repository
at commit 8f6714c, with no build folder and the installed tools only. It builds both levels from
the committed files, runs ``signoff run --record`` on each level (the partition's in the
background once the partition is built, the top's once the top is built and the partition's has
ended) and the project's own checks one after another. Commit 8f6714c carries two fixes for what
stopped run r21: the partition's read registers are held at their SRAM data pins through global
placement, and the top's first detailed route stops at 20 passes, since its ECO stage routes every
net again.

First invocation, commit 8f6714c
--------------------------------

It ran to its end in 3 hours 9 minutes::

  PASS synth-link 52 s
  PASS synth-top 39 s
  PASS views-link 3491 s
  PASS top-link-views 2 s
  PASS signoff-link 1783 s
  FAIL views-top 6703 s
  PASS latency 21 s
  PASS xcheck 38 s
  PASS xcheck-netlist 79 s
  PASS scan-shift-link 39 s
  FAIL scan-shift-top 161 s
  PASS utilization-link 6 s
  FAIL check-trunk-link 11 s
  FAIL trunk-report-top 160 s
  FAIL clock-report-top 149 s
  FAIL flat-timing 149 s
  PASS checks-top-bad 7 s
  PASS reports-bad 6 s
  FAIL signoff-top 1068 s
  12 passed, 7 failed

The partition was built and signed off. Its placement is the same at every run at four threads,
and its read registers now lie within 32 um of their SRAM pins (r21: up to 250 um), so the SRAM
outputs drive at most 8.0 fF against their limit of 64 fF (r21: 66.93 fF)::

  electrical capacitance/func/slow_1p08V_125C: 0 pins over; worst u_deskew0/u_sram_low/u_macro/B_DOUT[31] 7.996 fF (at most 64)
  figures: ... power_mw=77.593 period_ns=7.5 setup_slack_ns=0.06002 hold_slack_ns=0.015406 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The partition's release run beside it (``signoff run signoff/jbr_link.toml --release``, out
folder build/signoff_release/jbr_link) ended the same way::

  SIGNOFF PASS jbr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. image:: images/r23_jbr_link_routed.png

*The rebuilt partition, routed (layout r23): the four SRAMs west of the clock corridor, the
middle channel between their rows, the crossbar and the TX region to the east.*

Its own checks: utilization 52.10% (pass), scan shift through 8 chains and 2,894 flops (pass),
latency bounds 4 and 11 cycles by the longest path (pass), the four-state reset check on the RTL
and on the netlists (pass), and the trunk rule 22 of 122 nets with lower runs (fail; layout r15
had 18).

The top's global route ended clean in 8 minutes with no rule dropped, setup +0.746 ns and hold
+0.036 ns by the flow's own report. Its first detailed route (83 minutes) stopped at its 20 passes with 17
violations and ended, after one antenna round, with 31, which the ECO stage was to route again.
The ECO stage then stopped at its first edit::

  before   hold  fast  worst  -0.1178 ns at u_apb_regfile/shadow_release[101]$_DFF_PN0_/SCD, 2 endpoints below 0
  [ERROR STA-0363] pin 'apb_prdata[10]' not found. (a constraint that matches nothing)
  Error: eco.tcl, 196 STA-0363

Eleven APB output ports had less hold slack than the ECO's margin of 0.06 ns, and the ECO looked
every hold endpoint up as a pin. Without the ECO's database every later top step failed, and
the top's sign-off failed on its missing files. Commit 366401b handles a port among the hold
endpoints and the slew violators as a port (a delay cell beside the port).

Second invocation, commit 366401b
---------------------------------

``make signoff`` was run again in the same clone after a fast-forward to 366401b, with the build
folder of the first invocation kept, so the later invocations are not from an empty build folder.
Every stage reruns when its inputs' content changes: the partition's stages and the top's stages
up to its first route were not rerun, and the top's ECO stage and everything after it were.

The ECO's edits ran through (11 APB output ports got a delay cell beside the port), and its
route was stopped by hand in its second pass, 28 minutes in. The first route's 31 remaining
violations were all shorts on TopMetal1, between neighbouring tracks and against a partition's
VSS strap, where the strip's nets cross u_link0 and u_link1 at x = 2,460 to 2,520 um::

  violation type: Short  srcs: net:VSS net:net5662  bbox = (2471.6800, 1633.1800) - (2471.7200, 1998.8200) on Layer TopMetal1
  violation type: Short  srcs: net:active_param1\[73\] net:net5662  bbox = (2460.2400, 2049.1800) - (2465.1600, 2050.8200) on Layer TopMetal1

tracks.tcl lays TopMetal1 at one pitch of 3.28 um, and the track at 2,470.90 um puts a wire's
edge 40 nm into the strap. 222 of the 935 tracks lie closer to a partition's or the top's
TopMetal1 strap than a wire and its spacing allow (the floorplan's own count, which looks at the
partitions' straps only, is 171). The ECO routes every net again on the same guides, so it would
have met the same shorts. Commit ba5df1f gives the ECO's route only the 713 clear tracks
(eco_detail_route.tcl) and stops it at 20 passes, like the first route. The global router still
counts every track, so this mends the detailed route only; the floorplan's tracks are left for a
later run, since changing them reruns the whole top.

Third invocation, commit ba5df1f
--------------------------------

Started in the same clone at 06:55 UTC, it ended at 07:30 with 12 passed and 7 failed, the same
steps as the first. The ECO's edits ran as before, and its detailed route then stopped in track
assignment::

  [INFO FLW-0910] TopMetal1: 713 of 935 tracks clear of 650 supply straps, in 91 patterns.
  [ERROR DRT-0406] No vertical tracks found in (2469.6, 2476.799) for layer TopMetal1

Both tracks of that routing cell lie too close to a strap. The global router counts such tracks
as capacity, so the detailed router cannot be given fewer tracks than the global router planned
with. The tracks have to be mended in the floorplan (tracks.tcl) together with the global
router's capacity, which reruns the whole top. Commit 1623e1d goes back to the full grid and keeps
the ECO's stop at 20 passes, so that the run ends in a bounded time.

Fourth invocation, commit 1623e1d
---------------------------------

Started in the same clone at 07:35 UTC. The top's ECO stage ran through in 73 minutes: 215
delay cells for hold (11 of them beside APB output ports), 13 nets repaired for slew, every
signal net routed again, 20 passes and one antenna round. Its own timing on sign-off's
extraction::

  after    setup slow  worst   0.5250 ns at u_param_commit/g_link[1].u_active_gate/u_cell_copy2/GATE, 0 endpoints below 0
  after    hold  fast  worst   0.0361 ns at u_param_commit/active_param0[106]$_DFF_PN1_/SCD, 0 endpoints below 0
  after    slew  13 pins over the limit, worst eco_slew_38852/A 1.1683

Its route ended with the first route's 31 TopMetal1 shorts, at the same places. The merged GDS
passed the GDS check (4 partitions, each with its 4 SRAMs), and the views were written::

  PASS views-top 4381 s

The own checks that read the rebuilt top, run beside its sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Rebuilt top (r23)
     - Layout r22
   * - Flat timing, setup and hold at slow
     - +0.685 and +0.144 ns, pass
     - +0.492 ns setup, pass
   * - Flat timing, setup and hold at fast
     - +2.261 and +0.037 ns, pass
     - +0.041 ns hold, pass
   * - Skew and insertion through the hierarchy, slow
     - 0.338 ns, 2.657 ns, pass
     - 0.452 ns, 2.891 ns, pass
   * - Skew through the hierarchy, fast
     - 0.287 ns, pass
     - 0.346 ns, pass
   * - Scan shift
     - 40 chains, 15,272 flops, pass
     - 40 chains, 15,272 flops, pass
   * - Trunk rule, ``link_clk`` and ``apb_clk``
     - 763 of 1,634 and 68 of 164 nets, fail
     - 893 of 1,756 and 68 of 161 nets, fail

.. image:: images/r23_coiba_jbr_topmetal1.png
   :width: 200

*The rebuilt top's TopMetal1 over u_link0 at x = 2,400 to 2,560 um after the ECO: the strip's
wires (cyan) and the jogs between tracks where the 31 shorts are reported.*

The fourth invocation ended at 09:31 UTC::

  PASS views-top 4381 s
  PASS latency 8 s
  PASS xcheck 41 s
  PASS xcheck-netlist 60 s
  PASS scan-shift-link 41 s
  PASS scan-shift-top 245 s
  PASS utilization-link 6 s
  FAIL check-trunk-link 7 s
  FAIL trunk-report-top 10 s
  PASS clock-report-top 337 s
  PASS flat-timing 276 s
  PASS checks-top-bad 6 s
  PASS reports-bad 4 s
  FAIL signoff-top 2597 s

Its partition sign-off ended SIGNOFF PASS again (the same layout). The rebuilt top's sign-off::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 13 pins over; worst eco_slew_38852/A 1.168 ns (at most 1), u_link3/sts_hdr_error[1] 1.166 ns (at most 1)
        fail port_buffers: 1168 ports meet logic with no buffer or pad between
  FAIL  routing      4 of 6 items passed
        fail shorts: 6 shorts: active_param1[73] to net5662 on TopMetal1 at 2461.060 2058.000 um, ...
  FAIL  lvs          9 of 10 items passed
  PASS  drc          3 of 3 items passed
  figures: ... power_mw=324.68 period_ns=7.5 setup_slack_ns=0.52503 hold_slack_ns=0.036112 ...
  SIGNOFF FAIL coiba_jbr (not signed off): 26 passed; failed: routing, lvs; open: electrical

Setup, hold, clocks, power, IR, DRC, the bench, coverage and mutants pass on the rebuilt top. It
fails on the TopMetal1 shorts that run r25 traces to the track grid and mends in the flow since
cc85fcd. The worst slew pin is the input of a buffer that the ECO put in the middle of a net's
loads, which leaves the driver's long wire to it: the ECO's slew repair needs to look at the
buffer's input net too. The sign-off runs' ``--record`` rows stayed in the clone, and the
repository's runs/signoff.csv keeps the rows of layouts r15 (r17) and r22 (r22), the pair that is
signed off as far as it goes. No hand-off folder was built from this run, since ``make handoff``
reads the top's sign-off, and the top's release run was not made, since ``--release`` fails while
anything is open.
