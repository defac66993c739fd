# Coiba-JBR

Coiba-JBR is a four-link JESD204C-to-JESD204B bridge on IHP SG13G2 at 133.33 MHz.
Each link takes two 64b/66b lanes from PHYs abutted on the west edge, finds the block
boundary in each, aligns the lanes in a deskew buffer against the LEMC, repacks the
samples into the 204B lane set and sends them on four 8b/10b lanes to PHYs abutted on
the east edge, 128 payload bits per cycle each way. One hardened partition, `jbr_link`
(four two-port SRAMs), bridges one link and is placed four times in the top,
`coiba_jbr`, which holds the APB3 register file, SYSREF capture, LEMC/LMFC generation,
SYNC~ handling and the error counters.

<img src="runs/images/r34_coiba_jbr_routed.png" width="480" alt="coiba_jbr routed, run r34">

*The routed top of releases 1.2 and 1.3 after its ECO stage and antenna step (run r34; r36 and
r37 draw the same picture at this scale, record r37): the strip of top
logic along the north edge, the four partition bands below it, and the clock corridor down the
middle.*

**Release 1.3, with one sign-off item and the trunk rule open.** Release 1.3 is the commit that
brings this README, tagged `release-1.3`. Both levels were built end to end, and every sign-off
run and check made, by `make signoff` from a clean checkout with an empty build folder at commit
bff3558 on a machine rebuilt since the last release (run r37, 1 hour 41 minutes), and the hand-off
folder by `make handoff` there (25 of 25 checks, 40 files). Over release 1.2 (runs r34 and r35,
tag `release-1.2`) it changes the top's ECO stage only, at commit cd079c7: the antenna step at its
end routes through the ECO's own route-and-antenna procedure, makes its guides through the top's
detailed-route script and removes the verbose antenna reports once read (4.8 MB of reports for
177 MB), and a diode on a trunk net gets a stack of guides up to Metal5 of its own. Run r36 first
ran that stage on release 1.2's build; r37 repeats r36: the top's routed database before its ECO
has the checksum of r33 and r35, the same 14 diodes go in, both sign-off runs write
runs/signoff.csv as r36 did, and the routed top's picture is r36's byte for byte. Release 1.2 had
added the antenna step itself: a diode beside each gate above nine tenths of the flow's cumulative
antenna limit, its net routed again on its own guides, since the kit's deck adds the gate's Metal1
to the cumulative ratio, which the flow's check leaves out (one top gate at 201.4 against 200 on
release 1.1, run r31; no gate at either level since r34). `make ci` in a fresh clone of bff3558
with an empty HOME passes its 16 steps (run b10). Between r37 and release 1.3, commits 42e66bd,
e315faa and 9754d1e changed the top's clock tree and global route stages for the trunk rule (runs
r39 and r40, below), and the commit after them took that change out again, so release 1.3's flow
is bff3558's, file for file.
`jbr_link` is signed off: SIGNOFF PASS with `--record` and under `--release` (r37). `coiba_jbr` ends
SIGNOFF OPEN with `--record`, and so SIGNOFF FAIL under `--release` (r37), on one item: its 1,168 west
and east ports have no port buffer in the top (each runs straight to a partition pin, behind which
the partition has its own port buffer). Every other check of the top passes, setup, hold, slew,
DRC, LVS, IR and the levels check among them. The trunk rule, which is the project's own check,
misses as said below. Each row of the table names the run that gave its figure, r34 (commit
e176d19) for most; runs/runs.rst gives each run's commit. Release 1.3's run r37 (commit bff3558)
gave the same values wherever they were read from its reports: the sign-off figures (its sign-off
runs wrote runs/signoff.csv unchanged from r36, which differs from r34 only in the top's hold,
+0.037953 ns against +0.037945 ns), IR drop and port skew, flat timing, skew and insertion,
utilization, latency, scan shift, the trunk counts and the antenna deck; the rows' other figures
were not read again on r37. The partition's sign-off figures are those of r30 to the last digit.

| Target (specification) | Measured | Run |
|---|---|---|
| 128 payload bits per cycle per link, no stalls | 128 on the lowest link | r34 |
| Link clock 133.33 MHz at slow, aged (setup, sign-off extraction) | jbr_link +0.047 ns; coiba_jbr +0.519 ns; flat across the levels +0.464 ns | r34 |
| Hold at slow and fast | jbr_link +0.015 ns at fast; coiba_jbr +0.038 ns at fast; flat +0.038 ns at fast | r34 |
| Pins to buffer write at most 4 cycles (longest path) | 4 for the block's own bits; the descrambler seed's paths (5) are printed and left out, with the reason in the specification | r34 |
| Buffer read to east pins at most 12 cycles (longest path) | 11 | r34 |
| Partition utilization 53% within two points, routed | 52.13% | r34 |
| Outline at 53% utilization (goal) | jbr_link 3,046.56 x 506.52 um, 1,543,144 um2 (at most 1,566,000); coiba_jbr 3,066.72 x 2,373.84 um, 7,279,903 um2 (at most 7,390,000) | r34 |
| Channels at most 30 um | 18.90 um (measured on layout r19; the floorplan has not changed since, not measured again on r34) | r19 |
| Skew 0.7 ns, insertion delay 5.1 ns through the hierarchy | 0.344 ns at slow and 0.257 ns at fast, insertion at most 2.884 ns | r34 |
| Port skew 0.5 ns | jbr_link 0.106 ns; coiba_jbr 0.175 ns on `link_clk`, 0.133 ns on `apb_clk` (at most 0.6) | r34 |
| Maximum transition 1.0 ns data, 0.5 ns clock, fanout 8 | none over at either level (10 top pins up to 1.102 ns before the top's ECO stage) | r34 |
| Port buffer on every west and east port | jbr_link: every port; coiba_jbr: none (1,168 ports, pending) | r34 |
| Clock nets above the leaves on Metal4/Metal5 at twice width and spacing | jbr_link: 19 of 122 nets with short Metal2/Metal3 runs; top: 800 of 1,625 `link_clk` and 56 of 146 `apb_clk` nets (pending); the spine down the corridor on Metal4 | r34, r37 |
| Antenna ratio 200 with only a diode protecting a gate (the kit's deck made strict, `make antenna-strict`) | no marker at either level (release 1.1: 1 top gate at 201.4, r30; release 1.0: 2 partition gates, 219.6 and 228.8, r28) | r34 |
| Static IR drop 2% (1.2% partition, 0.8% top) | jbr_link 0.155%; coiba_jbr 0.254% | r34 |
| jbr_link about 17,000 cells | 18,267 synthesized, 25,514 in the routed layout with scan, tree, repair and diodes | r30 (not counted again on r33, whose partition has the same sign-off figures) |
| coiba_jbr about 10,000 own cells | 14,325 synthesized, 23,550 in the routed layout with the ECO's cells (r30), to which r34's step adds 14 diodes (not counted again) | r30, r34 |
| Bench coverage 90% of lines and branches | partition bench 100% and 100%; top 99.79% and 98.87% | r34 |
| Mutants 26 of 30 and 14 of 20 caught | jbr_link 30 of 30 and 18 of 20; coiba_jbr 29 of 30 and 20 of 20; the 3 survivors are killed by unit benches, one also proved equal at the partition ports | r34, b07 |
| DRC (kit deck) and LVS | pass at both levels (SRAMs as the kit's black boxes) | r34 |
| Scan shift through every chain | jbr_link 8 chains, 2,894 flops; coiba_jbr 40 chains, 15,272 flops | r34 |
| Sign-off at both levels | jbr_link SIGNOFF PASS, 28 checks, and PASS under `--release` (29); coiba_jbr SIGNOFF OPEN, 28 checks pass, open: electrical (port buffers), and FAIL under `--release` on that item (29 pass) | r34, r37 |

## What is closed and what is open

RTL freeze was declared at eb5b203. The RTL changed once since, at cb9ddb7, for the design
review's rows 17 (every bit of an unaligned block written within 4 edges) and 18 (an offset
fault holds the link in CGS); doc/design_review.rst gives the reasons and the tests.

Closed: the specification and interface, the reference model, the RTL with the review's rows 1
to 20, the self-checking bench (12 runs) with coverage and mutants above their bars, the
mutant proofs (`make proofs`), the latency bounds by the longest path, constraints by mode with
scan data settled for func, `make signoff` from a clean checkout end to end (r30, r35 at
release 1.2's inputs, and r37 at release 1.3's), the partition
signed off at the recorded and the release bars, the top passing every sign-off check but the port
buffers, the project's own checks on both final databases (flat timing at slow and fast, skew and
insertion through the hierarchy at both corners, utilization, scan shift at both levels, latency,
the four-state reset check, the strict antenna deck at both levels), and `make handoff` from
that checkout with every view of both levels, SPEF extracted at each corner as sign-off
extracts, and its 25 checks passing (h06, and r37 for release 1.3).

Open, each in signoff/pending with its figure and what limits it:

- The top's port buffers (1,168 west and east ports). The floorplan's 10 um margins hold no rows,
  since the PHYs abut; a trial with rows and supply straps in the margins buffered every port
  but its global route overflowed in three attempts (run r24).
- The trunk rule at both levels (19 of 122 partition nets; 800 of 1,625 and 56 of 146 top nets),
  mostly short Metal2 and Metal3 runs that the router lays between neighbouring cells of the
  strip's delay chains (568 of the 800 `link_clk` nets, r37). Six attempts have not closed it:
  replaced guides (r12), trunk cells clear of the via columns (r15), spread chain cells, which
  made global routing overflow (r19), finer routing cells for the detailed router, which raised
  the counts (r28), a stack of guides at each trunk net's diode (r36, no change), and each delay
  chain laid against its load with its outputs facing the inputs that they drive (r38 to r40).
  The last one came closest: with the chain cells held to the end of the flow, the spine and the
  chains' two-pin nets left out of global routing (whose guides the detailed-route script
  replaces) and 60 passes against overflow, the top routed with no overflow and no violation and
  its trunk report gave 303 of 1,625 and 40 of 146 before the ECO stage (r40). But the ECO's
  antenna step then stopped the stage on one register clock pin still above its share after its
  diode; that was not mended, so the change was taken out of the flow again and is kept as
  runs/r40_chain_rows.patch; the flow and the figures above are release 1.3's.

Also open, with no check failing on it: the partition's ECO stage (`make eco-link`) is not in its
chain, since the routed partition meets hold and slew without it (r15, r30). A weakness: the top's
global route has little margin against a change in the partition's timing views. On the partition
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
within about 1.7 um of its gate was not tried. A third, from r38: the spine's global route goes down the clock corridor on TopMetal1 in r37,
but where the router took Metal4 there instead, in the trial, it overflowed by one in each cell
along the corridor (210), since the router's 7.2 um cells see no room beside the partitions'
Metal4 obstruction. The spine's global route serves only the repair's wire estimate after global
routing and is replaced by guides down the corridor before detailed routing, so that overflow
says nothing of the route, yet the flow stops on it. The top's commands after `make signoff` must be given its `TOP_VIEWS`
(`TOP_VIEWS=build/flow_top/link_views`); without it the top's flow sees its inputs changed and
builds again from synthesis (record r34).

## Using the repository

Tools that the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2
kit. Two variables must name the installed flow and kit, and `make` stops with a message
when either does not: `FLOW_HOME`, the flow folder of OpenROAD-flow-scripts (the one with
`platforms/ihp-sg13g2`), and `PDK_ROOT`, the folder that holds `ihp-sg13g2`.

From a fresh clone to the hand-off folder (times from runs r26, r30, r33, r35, r37, b08 and b10, on 15 cores):

1. `make ci`: the test command, 33 minutes in run r26, 23 minutes in b08 and 26 minutes in b10; it ends with a passed/failed count.
2. `make signoff`: builds both levels to GDS from the committed files, runs `signoff run
   --record` on each and the project's own checks, 1 hour 58 minutes in run r26, 1 hour 22 minutes
   in run r33, 1 hour 46 minutes in r35 and 1 hour 41 minutes in r37 (3 hours 33 minutes in run r30, which shared the machine with other runs for its first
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
