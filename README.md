# Coiba-JBR

Coiba-JBR is a four-link JESD204C-to-JESD204B bridge on IHP SG13G2 at 133.33 MHz.
Each link takes two 64b/66b lanes from PHYs abutted on the west edge, finds the block
boundary in each, aligns the lanes in a deskew buffer against the LEMC, repacks the
samples into the 204B lane set and sends them on four 8b/10b lanes to PHYs abutted on
the east edge, 128 payload bits per cycle each way. One hardened partition, `jbr_link`
(four two-port SRAMs), bridges one link and is placed four times in the top,
`coiba_jbr`, which holds the APB3 register file, SYSREF capture, LEMC/LMFC generation,
SYNC~ handling and the error counters.

<img src="runs/images/r22_coiba_jbr_routed.png" width="480" alt="coiba_jbr routed, run r22">

*The routed top after its ECO stage (run r22): the strip of top logic along the north edge, the four partition
bands below it, and the clock corridor down the middle.*

**`jbr_link` is signed off; `coiba_jbr` is not.** The partition's layout r15 ended SIGNOFF PASS
in run r17, and its rebuild by `make signoff` from a clean checkout (run r23, commit 8f6714c)
ended SIGNOFF PASS too, also under `--release`. The top is routed on layout r15 (layout r19),
mended by its ECO stage (run r22), and its full sign-off with `--record`, DRC and LVS included,
ends SIGNOFF OPEN: 6 slew pins up to 1.127 ns and the 1,168 port buffers are open, hold and setup
are met. In run r23 the top was rebuilt too: its ECO stage ran through on the fourth invocation,
with flat timing, the skew through the hierarchy and scan shift passing, but its routes kept 31
TopMetal1 shorts on tracks that lie too close to the supply straps, so its sign-off ends SIGNOFF
FAIL on routing and LVS (26 checks pass, setup +0.525 ns, hold +0.036 ns); closing those tracks for both
routers (commit cc85fcd) routed the same database clean in 5 passes (run r25), and the top has not
been rebuilt with it yet. Release 1.0 is not cut (see below). Figures below come from the runs
named beside them (runs/runs.rst gives each run's commit) and stand as of commit e100d05.

| Target (specification) | Measured | Run |
|---|---|---|
| 128 payload bits per cycle per link, no stalls | 128 on the lowest link | r17, r22 |
| Link clock 133.33 MHz at slow, aged (setup, sign-off extraction) | jbr_link +0.061 ns (rebuilt +0.060 ns); coiba_jbr +0.412 ns; flat across the levels +0.492 ns | r17, r23, r22 |
| Hold at slow and fast | jbr_link +0.006 ns at fast (rebuilt +0.015 ns); coiba_jbr +0.041 ns at fast; flat +0.041 ns at fast | r17, r23, r22 |
| Pins to buffer write at most 4 cycles (longest path) | 4 for the block's own bits; the descrambler seed's paths (5) are printed and left out, with the reason in the specification | `make latency` at c5d1f9c |
| Buffer read to east pins at most 12 cycles (longest path) | 11 | `make latency` at c5d1f9c |
| Partition utilization 53% within two points, routed | 52.11% (rebuilt 52.10%) | r17, r23 |
| Outline at 53% utilization (goal) | jbr_link 3,046.56 x 506.52 um, 1,543,144 um2 (at most 1,566,000); coiba_jbr 3,066.72 x 2,373.84 um, 7,279,903 um2 (at most 7,390,000) | r17, r22 |
| Channels at most 30 um | 18.90 um | r19 |
| Skew 0.7 ns, insertion delay 5.1 ns through the hierarchy | 0.452 ns at slow and 0.346 ns at fast, insertion 2.891 ns | r22 |
| Maximum transition 1.0 ns data, 0.5 ns clock | jbr_link: none over; coiba_jbr: 6 data pins up to 1.127 ns at slow (pending); clock pins 129.8 ps at typical | r17, r22 |
| Clock nets above the leaves on Metal4/Metal5 at twice width and spacing | jbr_link: 18 of 122 nets with short Metal2/Metal3 runs (rebuilt 22, pending); top: 893 of 1,756 and 68 of 161 (pending), the spine down the corridor on Metal4 | r17, r23, r22 |
| Static IR drop 2% (1.2% partition, 0.8% top) | jbr_link 0.136%; coiba_jbr 0.243% | r17, r22 |
| jbr_link about 17,000 cells | 18,267 synthesized, 25,481 placed with scan, tree and repair | r17 |
| coiba_jbr about 10,000 own cells | 14,325 synthesized, 23,386 placed with the ECO's cells | r22 |
| Bench coverage 90% of lines and branches | partition bench 100% and 100%; top 99.79% and 98.87% | r17, r22 |
| Mutants 26 of 30 and 14 of 20 caught | jbr_link 30 of 30 and 18 of 20; coiba_jbr 29 of 30 and 20 of 20; the 3 survivors are killed by unit benches, one also proved equal at the partition ports | r17, r22, b07 |
| DRC (kit deck) and LVS | pass at both levels (SRAMs as the kit's black boxes) | r17, r22 |
| Sign-off at both levels | jbr_link SIGNOFF PASS, 29 checks (rebuilt: PASS, and PASS under `--release`); coiba_jbr SIGNOFF OPEN, open: electrical (slew, port buffers) | r17, r23, r22 |

## What is closed and what is open

RTL freeze was declared at eb5b203. The RTL changed once since, at cb9ddb7, for the design
review's rows 17 (every bit of an unaligned block written within 4 edges) and 18 (an offset
fault holds the link in CGS); doc/design_review.rst gives the reasons and the tests.

Closed: the specification and interface, the reference model, the RTL with the review's rows 1
to 20, the self-checking bench (12 runs) with coverage and mutants above their bars, the
mutant proofs (`make proofs`), the latency bounds by the longest path, constraints by mode with
scan data settled for func, the partition signed off (r17) with its own checks (utilization,
scan shift) and signed off again when rebuilt from a clean checkout (r23), and the top routed on layout r15 (r19) and mended by its ECO stage (r22), with setup, hold,
DRC, LVS, power, IR, clocks, port skew and the partition abstract passing at sign-off, and flat
timing, the skew through the hierarchy and scan shift passing the project's own checks.

Open, each in signoff/pending with its figure: 6 slew pins of the top (up to 1.127 ns) and its
1,168 port buffers (rows in the margins buffered every port in run r24, but global routing then
overflowed); the trunk rule at both levels (mostly the strip's delay chains); `make handoff` from
a clean checkout (h03 built the folder from the final databases with all 23 checks passing, but
with the flows left alone); and the top from a clean checkout. `make signoff` from a clean
checkout ran end to end in run r23: it rebuilt and signed off the partition, and rebuilt the top,
whose routes kept 31 TopMetal1 shorts, so its DRC and LVS fail; the cause, tracks too close to the
supply straps, is mended in the flow since cc85fcd (run r25) and waits for the next rebuild.
Release 1.0 waits for those. The offset fault after a pointer reload, once listed here, cannot
occur (design review row 23, `make unit-rx`).

## Using the repository

Tools that the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI checks, ending with a passed/failed count |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own checks (hours) |
| `make synth-link`, `make synth-top` | synthesis of each level, cell counts in build/synth |
| `make place-link`, `make views-link` | the partition to placement, and on to GDS and hand-off views |
| `make eco-link`, `make eco-top` | each level's ECO stage on its routed database (the top's is in its chain since r22, the partition's is not: see r15) |
| `make handoff` | the hand-off folder build/handoff with both levels' views, its checks and manifest |
| `make proofs` | the mutant proofs and the unit benches that kill the surviving mutants |
| `make views-top TOP_VIEWS=FOLDER` | the top to GDS, its ECO stage and views, on a copy of the partition's views |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make latency` | the two latency bounds on the elaborated partition, by the longest register path |
| `make xcheck`, `make xcheck-netlist` | four-state reset check on the RTL and on the netlists |
| `make scan-shift-link`, `make scan-shift-top` | scan shift through every chain |
| `make utilization-link`, `make check-trunk-link`, `make trunk-report-top` | utilization and trunk rule reports |
| `make clock-report-top`, `make flat-timing` | skew and insertion through the hierarchy, flat timing at slow and fast |
| `make unit` | unit benches of the partition's units and of the top's units |
| `python3 -m unittest discover -s tests/model` | the reference model's self-tests |
| `signoff run signoff/coiba_jbr.toml` | sign-off of the top (and `signoff/jbr_link.toml` for the partition) |

`build/` is where every result goes. Make it a link to a roomy folder if you like; a
fresh checkout builds every result from the committed files.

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
