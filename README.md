# Coiba-JBR

Coiba-JBR is a four-link JESD204C-to-JESD204B bridge on IHP SG13G2 at 133.33 MHz.
Each link takes two 64b/66b lanes from PHYs abutted on the west edge, finds the block
boundary in each, aligns the lanes in a deskew buffer against the LEMC, repacks the
samples into the 204B lane set and sends them on four 8b/10b lanes to PHYs abutted on
the east edge, 128 payload bits per cycle each way. One hardened partition, `jbr_link`
(four two-port SRAMs), bridges one link and is placed four times in the top,
`coiba_jbr`, which holds the APB3 register file, SYSREF capture, LEMC/LMFC generation,
SYNC~ handling and the error counters.

<img src="runs/images/r46_coiba_jbr_routed.png" width="480" alt="coiba_jbr routed, run r46">

*The routed top on the current RTL after its ECO stages (run r46, drawn by flow/jbr_link/layout_image.tcl
through `make images-routed-top`): the strip of top logic along the north edge, the four
partition bands below it, and the clock corridor down the middle.*

**The RTL changed after release 1.4, and both levels have been built and run through sign-off
on it again by one `make signoff` from a clean checkout of 84e5768 (run r46): `jbr_link` is
signed off, and `coiba_jbr` is SIGNOFF OPEN on its pending port buffers only.** Commit 91a543f
mends five defects at the ports (block lock counted one header high after a link reset, /F/ sent
after a frame that had ended in /F/, FCHK summed over octets instead of fields, OFFSET_FAULT two
cycles behind the phases in a snapshot, and a second ARM lost) with a test for each, and d9f3fd2
keeps the bench at the twelve runs that sign-off allows. `make ci` passes its 16 steps in fresh
clones of d9f3fd2 and dd6199a (run b12), of 34db117, 24ad7a2 and cd82469 (runs b15 to b17) and of
fcefd2f (run b18), and of 71027d5, which holds 84e5768's flow (run b19). The figures below come from run r46
(commit 84e5768) unless a row names another run. Commit b76f2f5 later changes how the trunk round
(flow/jbr_link/trunk_round.tcl) looks for its nets; it chose the same nets on r46's databases, and
no layout has been run at it.

- `jbr_link`: SIGNOFF PASS with `--record`, 28 checks pass, the lock check is not applicable in
  the clone and passes in the working checkout of the same commit (r46). Setup +0.002 ns at slow,
  hold +0.026 ns at fast, 77.66 mW, IR drop 0.145%, port skew 0.178 ns, utilization 52.16%,
  mutants 30 of 30 and 18 of 20. Its own checks on the routed partition: latency 4 and 11 cycles,
  scan shift through 8 chains, the four-state reset check on RTL, utilization, all pass; the
  trunk rule has 15 of 122 nets in violation (release 1.4: 19), none at the default width.
- `coiba_jbr`: SIGNOFF OPEN with `--record`, 28 checks pass (lock as above) and one item is open,
  the port buffers, which signoff/pending has listed since release 1.0 (r46). Setup +0.536 ns at
  slow, hold +0.041 ns at fast, 324 mW, IR drop 0.223%, DRC and LVS clean, coverage 99.79% and
  98.86%, mutants 29 of 30 and 20 of 20.
  The top's logic is held in the strip (34db117), which took its global route to no overflow
  (r44). After its ECO a repair in a session of its own (short_fix.tcl) routes every net with the
  clock trunk rule again with the rule in force, repairs the nets left in markers, and routes the
  trunk nets with lower-layer runs again from their pins; a last stage (open_fix.tcl) routes again
  the nets that sign-off's extraction finds open and repairs setup below +0.05 ns on that
  extraction (in r46 it found neither). Its own checks: flat timing at slow (setup +0.286 ns, hold
  +0.169 ns) and fast (hold +0.041 ns), skew 0.346 ns at slow and 0.313 ns at fast with insertion
  at most 2.809 ns, scan shift through 40 chains, the strict antenna deck (0 markers at both
  levels). The trunk rule has 211 of 1,621 `link_clk` and 27 of 139 `apb_clk` trunk nets in
  violation (release 1.4: 300 and 43), none at the default width; `make check-trunk-guard` holds
  both levels to the listed figures and passes. `make handoff` in the same clone after
  the run passed its 25 checks (40 files, r46); the `--release` runs have not been made on the new RTL.

Release 1.4 is commit d587fe8 (tag `release-1.4`), on the RTL before 91a543f: there `jbr_link`
was signed off (SIGNOFF PASS with `--record` and under `--release`), and `coiba_jbr` ended SIGNOFF
OPEN with `--record`, and so SIGNOFF FAIL under `--release`, on its port buffers (run r42, with
`make handoff`, 25 of 25 checks, 40 files). Each row of the table names the run that gave its
figure: r46 for every row that it measured, and r45, r43, r42, r34 or earlier for the others;
runs/runs.rst gives each run's commit.

| Target (specification) | Measured | Run |
|---|---|---|
| 128 payload bits per cycle per link, no stalls | 128 on the lowest link | r42 |
| Link clock 133.33 MHz at slow, aged (setup, sign-off extraction) | jbr_link +0.002 ns; coiba_jbr +0.536 ns; flat across the levels +0.286 ns | r46 |
| Hold at slow and fast | jbr_link +0.026 ns at fast; coiba_jbr +0.041 ns at fast; flat +0.041 ns at fast | r46 |
| Pins to buffer write at most 4 cycles (longest path) | 4 for the block's own bits; the descrambler seed's paths (5) are printed and left out, with the reason in the specification | r43 |
| Buffer read to east pins at most 12 cycles (longest path) | 11 | r43 |
| Partition utilization 53% within two points, routed | 52.16% | r46 |
| Outline at 53% utilization (goal) | jbr_link 3,046.56 x 506.52 um, 1,543,144 um2 (at most 1,566,000); coiba_jbr 3,066.72 x 2,373.84 um, 7,279,903 um2 (at most 7,390,000) | r34 |
| Channels at most 30 um | 18.90 um (measured on layout r19; the floorplan has not changed since, not measured again on r34) | r19 |
| Skew 0.7 ns, insertion delay 5.1 ns through the hierarchy | 0.346 ns at slow and 0.313 ns at fast, insertion at most 2.809 ns | r46 |
| Port skew 0.5 ns | jbr_link 0.178 ns; coiba_jbr 0.180 ns (sign-off's figure, at most 0.6; per clock not read since r42, where the larger of the two was 0.150 ns) | r46, r42 |
| Maximum transition 1.0 ns data, 0.5 ns clock, fanout 8 | none over at either level (sign-off's electrical check; 12 top pins up to 1.177 ns before the top's ECO stage) | r46 |
| Port buffer on every west and east port | jbr_link: every port; coiba_jbr: none (1,168 ports, pending) | r46 |
| Clock nets above the leaves on Metal4/Metal5 at twice width and spacing | jbr_link: 15 of 122 nets with short Metal2/Metal3 runs; top: 211 of 1,621 `link_clk` and 27 of 139 `apb_clk` nets; none at the default width at either level (release 1.4, r42: 19, and 300 and 43; r45: 754 top nets at the default width) (pending) | r46, r42 |
| Antenna ratio 200 with only a diode protecting a gate (the kit's deck made strict, `make antenna-strict`) | no marker at either level (release 1.1: 1 top gate at 201.4, r30; release 1.0: 2 partition gates, 219.6 and 228.8, r28) | r46 |
| Static IR drop 2% (1.2% partition, 0.8% top) | jbr_link 0.145%; coiba_jbr 0.223% | r46 |
| jbr_link about 17,000 cells | 18,340 synthesized (r43); 25,514 in the routed layout with scan, tree, repair and diodes (r30, not counted on r43) | r43, r30 |
| coiba_jbr about 10,000 own cells | 14,362 synthesized (r45); 23,550 in the routed layout with the ECO's cells (r30), to which r34's step adds 14 diodes (not counted again) | r45, r30, r34 |
| Bench coverage 90% of lines and branches | partition bench 100% and 100% (r43); top 99.79% and 98.86% (CI at d9f3fd2, b12) | r43, b12 |
| Mutants 26 of 30 and 14 of 20 caught | jbr_link 30 of 30 and 18 of 20; coiba_jbr 29 of 30 and 20 of 20; the 3 survivors are killed by unit benches and proofs (`make proofs`), one also proved equal at the partition ports | r46, b07 |
| DRC (kit deck) and LVS | pass at both levels (SRAMs as the kit's black boxes) | r46 |
| Scan shift through every chain | jbr_link 8 chains, 2,898 flops; coiba_jbr 40 chains, 15,184 flops | r46 |
| Sign-off at both levels | jbr_link SIGNOFF PASS, 28 checks and the lock (r46), and PASS under `--release` (29, r43); coiba_jbr SIGNOFF OPEN, 28 checks and the lock pass, open: electrical (port buffers, pending) (r46); `--release` not run on the new RTL (release 1.4: FAIL on that item, r42) | r46, r43 |

## What is closed and what is open

RTL freeze was declared at eb5b203. The RTL changed twice since. At cb9ddb7 it took the design
review's rows 17 (every bit of an unaligned block written within 4 edges) and 18 (an offset fault
holds the link in CGS), and doc/design_review.rst gives the reasons and the tests. At 91a543f it
took the mends of five defects at the ports, each with a test that fails on the RTL before it: in
the top bench (runs link_reset, frames and sysref) for block lock, FCHK, replacement and the second
ARM, and in the unit benches (rxc_lane_tb, txb_lane_tb, txb_link_fsm_tb, top_units_tb) for all
five. The top bench's timed SNAPSHOT run for OFFSET_FAULT was taken out again to keep twelve runs
(d9f3fd2), so that defect is tested by top_units_tb and by the fault check of every snapshot in
the top bench.

Open since 91a543f: the `--release` runs on the new RTL. The release 1.4 figures named in the
table are of the RTL before 91a543f.

Closed: the specification and interface, the reference model, the RTL with the review's rows 1
to 20, the self-checking bench (12 runs) with coverage and mutants above their bars, the
mutant proofs (`make proofs`), the latency bounds by the longest path, constraints by mode with
scan data settled for func, `make signoff` from a clean checkout end to end (r30, r35 at
release 1.2's inputs, r37 at release 1.3's, r42 at release 1.4's, and r45 and r46 on the new RTL), the partition
signed off at the recorded and the release bars, the top passing every sign-off check but the port
buffers, the project's own checks on both final databases (flat timing at slow and fast, skew and
insertion through the hierarchy at both corners, utilization, scan shift at both levels, latency,
the four-state reset check, the strict antenna deck at both levels), and `make handoff` from
that checkout with every view of both levels, SPEF extracted at each corner as sign-off
extracts, and its 25 checks passing (h06, r37 for release 1.3 and r42 for release 1.4).

Open, each in signoff/pending with its figure and what limits it:

- The top's port buffers (1,168 west and east ports). The floorplan's 10 um margins hold no rows,
  since the PHYs abut. A trial with rows and supply straps in the margins buffered every port but
  its global route overflowed in three attempts (run r24). A fourth trial kept the margins for
  routing and put the buffers in 10.08 um columns of rows beside the partitions, which widens the
  die to 3,086.88 um (run r41): every port had its buffer within 14.3 um of its partition pin, but
  none of ten global routes ended without overflow (best 12), at the west end, where the
  partitions' status nets cross the bands to the counters in the strip, and at the strip's gated
  clock roots in its north-east. The change is kept as runs/r41_port_columns.patch, which applies
  to commit 5a9a3bf, outside the build and CI.
- The trunk rule at both levels (15 of 122 partition nets; 211 of 1,621 and 27 of 139 top nets,
  r46), none at the default width; `make check-trunk-guard` fails if either level has more nets in
  violation than listed at release 1.4 (19; 300 and 43) or any trunk wire narrower than the rule.
  The nets left carry Metal2 or Metal3 more than 2 um from a pin, which a round after each level's
  detailed route, with their lower guides cut to their pins, did not take away (r46; it took the
  partition from 22 to 15 and the top from 328 to 236 nets with the rule). The top's repairs after
  its ECO route every net with the rule again in full with the rule in force, since a router in a
  new session repairs another session's trunk jogs off their guides (r46); on r45 they took the
  rule off and left 754 nets at the default width.
  Since release 1.4 each delay chain of the balance is laid against its load, which took the
  top from 800 and 56 (release 1.3) to 300 and 43. By net name, 202 of the 343 left at release 1.4 are the
  tree builder's nets (`clknet_*`) and 122 the balance's delay nets (release 1.3: 233 and 595).
  Earlier attempts that did not close it: replaced guides (r12), trunk cells clear
  of the via columns (r15), spread chain cells, which made global routing overflow (r19), finer
  routing cells for the detailed router, which raised the counts (r28), and a stack of guides at
  each trunk net's diode (r36, no change). The chain rows were tried in runs r38 to r40, where the
  ECO's antenna step stopped on one clock pin whose diode was joined above its Metal2, and are in
  the flow since that step was mended (r42). runs/r40_chain_rows.patch, the change as r40 ran it,
  applies to commit 5a9a3bf.

Also open, with no check failing on it: the partition's ECO stage (`make eco-link`) is not in its
chain, since the routed partition meets hold and slew without it (r15, r30, r43). A weakness: the top's
global route had little margin against a change in the partition's timing views. On the partition
of r43 it overflowed at the west end of the channel under `u_link0` (165 at best), while on that
partition's first layout, with other timing arcs and the same pins, it had routed; the cause was
the top's logic placed in that channel, which the flow keeps out since 34db117 (r44). On the partition
that the tie built the other way it overflowed on Metal4 and Metal5 (241, r27), and on the
partition with one SRAM diode a net on Metal4 (214 of 224, r29), where the strip's gated clock
trees crowd Metal4 in its north-east: up to 16 clock nets had a Metal4 guide in one routing cell
there, against 14 on release 1.1's views, which routed with no overflow (r29, r30, r33). Another:
the top's antenna step routes each diode's net again on its own guides; on the six trunk nets
among the 14 this added 3 top `link_clk` nets to the trunk rule's misses (800 against 797, r34),
since the router joins each diode to its gate on Metal3 (two of them by a piece of 2.6 um, 0.3 um
past the rule's allowance at each pin). A stack of guides at each such diode up to Metal5, as the trunk
guides give a trunk net's pins, left the count at 800 (r36): the detailed router takes guides by
whole routing cells of 7.2 um, so the diode still finds Metal3 beside its gate; a diode placed
within about 1.7 um of its gate was not tried. Since release 1.4 the spine is left out of global routing, whose route down the corridor
overflowed when the router took Metal4 there (r38, r41), so the repair after global routing has no
wire estimate for the spine's nets (its cells are dont_touch). Two things seen on r40's layout
were not followed up: a leaf buffer of a gated tree in the strip 225 um from its four registers,
whose Metal2 run was the antenna step's stop, and the antenna step's fallback, which places a
diode beside its gate where no site under the gate's Metal2 is free, has not been met by a run. The top's commands after `make signoff` must be given its `TOP_VIEWS`
(`TOP_VIEWS=build/flow_top/link_views`); without it the top's flow sees its inputs changed and
builds again from synthesis (record r34).

## Using the repository

Tools that the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2
kit. Two variables must name the installed flow and kit, and `make` stops with a message
when either does not: `FLOW_HOME`, the flow folder of OpenROAD-flow-scripts (the one with
`platforms/ihp-sg13g2`), and `PDK_ROOT`, the folder that holds `ihp-sg13g2`.

From a fresh clone to the hand-off folder (times from runs r26, r30, r33, r35, r37, r42, r46, b08, b10 and b11, on 15 cores):

1. `make ci`: the test command, 33 minutes in run r26, 23 minutes in b08, 26 minutes in b10 and 27 minutes in b11; it ends with a passed/failed count.
2. `make signoff`: builds both levels to GDS from the committed files, runs `signoff run
   --record` on each and the project's own checks, 1 hour 58 minutes in run r26, 1 hour 22 minutes
   in run r33, 1 hour 46 minutes in r35, 1 hour 41 minutes in r37, 1 hour 39 minutes in r42 and 1 hour 58 minutes in r46 (3 hours 33 minutes in run r30, which shared the machine with other runs for its first
   80 minutes). Each step's log is in
   build/signoff_all, with a summary in build/signoff_all/summary.txt; the sign-off reports
   are in build/signoff/jbr_link and build/signoff/coiba_jbr, and runs/signoff.csv gets the
   figures of each level.
3. `make handoff`: the hand-off folder build/handoff (8 minutes after step 2), with MANIFEST.csv (every file, what it
   is, the command, run and commit it comes from) and CHECKS.txt (the hand-off checks). After
   step 2 it reuses the built levels; alone, it builds them first.
4. `signoff run signoff/jbr_link.toml --release --out build/signoff_release/jbr_link`, and the
   same for `coiba_jbr`: the release bars, where nothing may be open.

Each stage of a level's flow reruns only when the content of its inputs changes, so a
command that stops can be given again and goes on from the stage that changed or did not
end. The level and check commands in the table below read the databases that `make signoff`
builds (the scan-shift checks, for one, stop with "No rule to make target" without them), so in a
fresh clone run step 2 first.

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI checks, ending with a passed/failed count |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own checks (hours) |
| `make handoff` | the hand-off folder build/handoff with both levels' views, its checks and manifest |
| `make synth-link`, `make synth-top` | synthesis of each level, cell counts in build/synth |
| `make place-link`, `make views-link` | the partition to placement, and on to GDS and hand-off views |
| `make views-top TOP_VIEWS=FOLDER` | the top to GDS, its ECO stage and views, on a copy of the partition's views |
| `make eco-link`, `make eco-top` | each level's ECO stage on its routed database (the top's is in its chain, the partition's is not) |
| `make images-routed-link`, `make images-routed-top TOP_VIEWS=build/flow_top/link_views` | pictures of each routed level (the top's with the `TOP_VIEWS` that `make signoff` gives) |
| `make proofs` | the mutant proofs and the unit benches that kill the surviving mutants |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make latency` | the two latency bounds on the elaborated partition, by the longest register path |
| `make xcheck`, `make xcheck-netlist` | four-state reset check on the RTL and on the netlists |
| `make scan-shift-link`, `make scan-shift-top` | scan shift through every chain |
| `make utilization-link`, `make check-trunk-link`, `make trunk-report-top` | utilization and trunk rule reports |
| `make check-trunk-guard` | both levels' trunk rule held to the figures listed in signoff/pending, with no trunk wire narrower than the rule |
| `make clock-report-top`, `make flat-timing` | skew and insertion through the hierarchy, flat timing at slow and fast |
| `make antenna-strict` | the kit's antenna deck with only a diode protecting a gate, on both levels' final GDS (about 30 minutes) |
| `make unit` | unit benches of the partition's units and of the top's units |
| `python3 -m unittest discover -s tests/model` | the reference model's self-tests |

`build/` is where every result goes. Make it a link to a roomy folder if you like (a full
build takes about 5 GB); a fresh checkout builds every result from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level self-checking testbench |
| tests/ | unit benches, model self-tests, check harnesses and cases |
| model/ | Python reference model and the window-support table generator |
| constraints/ | SDC by level, mode, clock and interface |
| flow/ | grade set-up, synthesis, and the ORFS settings and hooks of each level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration notes and the review table |
| runs/ | the table of runs and a record of each |
