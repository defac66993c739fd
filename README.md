# Coiba-JBR

Coiba-JBR is a four-link JESD204C-to-JESD204B bridge on IHP SG13G2 at 133.33 MHz.
Each link takes two 64b/66b lanes from PHYs abutted on the west edge, finds the block
boundary in each, aligns the lanes in a deskew buffer against the LEMC, repacks the
samples into the 204B lane set and sends them on four 8b/10b lanes to PHYs abutted on
the east edge, 128 payload bits per cycle each way. One hardened partition, `jbr_link`
(four two-port SRAMs), bridges one link and is placed four times in the top,
`coiba_jbr`, which holds the APB3 register file, SYSREF capture, LEMC/LMFC generation,
SYNC~ handling and the error counters.

<img src="runs/images/r16_coiba_jbr_routed.png" width="480" alt="coiba_jbr routed, run r16">

*The routed top (run r16): the strip of top logic along the north edge, the four partition
bands below it, and the clock corridor down the middle.*

**`jbr_link` is signed off; `coiba_jbr` is not.** The partition's layout r15 ended SIGNOFF PASS
in run r17 (`signoff run signoff/jbr_link.toml --record`, commit a024602, its row in
runs/signoff.csv). The top has not yet been routed on that partition: its latest layout is run
r16, built on the partition build of the same RTL (cb9ddb7) before r15's back-end changes, and
judged by `signoff run --only` without DRC, LVS, power and the function checks. Figures below
come from the runs named beside them (runs/runs.rst gives each run's commit), and stand as of
commit 56d70f0.

| Target (specification) | Measured | Run |
|---|---|---|
| 128 payload bits per cycle per link, no stalls | 128 on the lowest link | r17 |
| Link clock 133.33 MHz at slow, aged (setup, sign-off extraction) | jbr_link +0.061 ns; coiba_jbr -0.235 ns on 2 clock-gating checks (pending); flat across the levels +0.079 ns | r17, r16 |
| Hold at slow and fast | jbr_link +0.006 ns at fast; coiba_jbr -0.007 ns at fast on 3 paths (pending); flat -0.016 ns on 8 paths (pending) | r17, r16 |
| Pins to buffer write at most 4 cycles (longest path) | 4 for the block's own bits; the descrambler seed's paths (5) are printed and left out, with the reason in the specification | `make latency` at c5d1f9c |
| Buffer read to east pins at most 12 cycles (longest path) | 11 | `make latency` at c5d1f9c |
| Partition utilization 53% within two points, routed | 52.11% | r17 |
| Outline at 53% utilization (goal) | jbr_link 3,046.56 x 506.52 um, 1,543,144 um2 (at most 1,566,000); coiba_jbr 3,066.72 x 2,373.84 um, 7,279,903 um2 (at most 7,390,000) | r17, r16 |
| Channels at most 30 um | 18.90 um | r12, r16 |
| Skew 0.7 ns, insertion delay 5.1 ns through the hierarchy | 0.485 ns at slow and 0.362 ns at fast, insertion 2.958 ns (top on the partition build of cb9ddb7) | r16 |
| Maximum transition 1.0 ns data, 0.5 ns clock | jbr_link: none over; coiba_jbr: 12 data pins up to 1.143 ns at slow (pending) | r17, r16 |
| Clock nets above the leaves on Metal4/Metal5 at twice width and spacing | jbr_link: 18 of 122 nets with short Metal2/Metal3 runs (pending); top: 881 of 1,729 and 65 of 170 (pending) | r17, r16 |
| Static IR drop 2% (1.2% partition, 0.8% top) | jbr_link 0.136%; coiba_jbr 0.314% (layout r12) | r17, r14 |
| jbr_link about 17,000 cells | 18,267 synthesized, 25,481 placed with scan, tree and repair | r17 |
| coiba_jbr about 10,000 own cells | 14,329 synthesized | r16 |
| Bench coverage 90% of lines and branches | partition bench 100% and 100%; top 99.79% and 98.87% | r17, b06 |
| Mutants 26 of 30 and 14 of 20 caught | jbr_link 30 of 30 and 18 of 20; coiba_jbr 29 of 30 and 20 of 20; the 3 survivors are killed by unit benches, one also proved equal at the partition ports | r17, b06, b07 |
| DRC (kit deck) and LVS | jbr_link pass (SRAMs as the kit's black boxes); coiba_jbr pass on layout r12, not run on r16 | r17, r14 |
| Sign-off at both levels | jbr_link SIGNOFF PASS, 29 checks; coiba_jbr not run in full since r14 (SIGNOFF FAIL) | r17, r14, r16 |

## What is closed and what is open

RTL freeze was declared at eb5b203. The RTL changed once since, at cb9ddb7, for the design
review's rows 17 (every bit of an unaligned block written within 4 edges) and 18 (an offset
fault holds the link in CGS); doc/design_review.rst gives the reasons and the tests.

Closed: the specification and interface, the reference model, the RTL with the review's rows 1
to 20, the self-checking bench (12 runs) with coverage and mutants above their bars, the
mutant proofs (`make proofs`), the latency bounds by the longest path, constraints by mode with
scan data settled for func, the partition signed off (r17) with its own checks (utilization,
scan shift), the top's fanout, port skew, skew through the hierarchy and partition abstract (r16),
and `make handoff` with its checks, tried on databases that are not final (h01).

Open, each in signoff/pending with its figure: the top routed on the signed-off partition and
its full sign-off with `--record` (three global routes on its views left the clock corridor's
Metal4 overflowed, run r18); the
top's clock-gating setup (-0.235 ns), hold (-0.007 ns), 12 slew pins and port buffers; flat hold
(-0.016 ns); the trunk rule at both levels; a one-period window after a pointer reload in which
the offset fault can lag (found by reading); the hand-off folder on final databases; `make
signoff` end to end from a clean checkout; release 1.0, which waits for those.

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
| `make eco-link` | the partition's ECO stage on the routed database (not in the chain: the main flow meets hold and slew) |
| `make handoff` | the hand-off folder build/handoff with both levels' views, its checks and manifest |
| `make proofs` | the mutant proofs and the unit benches that kill the surviving mutants |
| `make views-top TOP_VIEWS=FOLDER` | the top to GDS and views on a copy of the partition's views |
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
