# Coiba-JBR

Coiba-JBR is a four-link JESD204C-to-JESD204B bridge on IHP SG13G2 at 133.33 MHz.
Each link takes two 64b/66b lanes from PHYs abutted on the west edge, finds the block
boundary in each, aligns the lanes in a deskew buffer against the LEMC, repacks the
samples into the 204B lane set and sends them on four 8b/10b lanes to PHYs abutted on
the east edge, 128 payload bits per cycle each way. One hardened partition, `jbr_link`
(four two-port SRAMs), bridges one link and is placed four times in the top,
`coiba_jbr`, which holds the APB3 register file, SYSREF capture, LEMC/LMFC generation,
SYNC~ handling and the error counters.

![jbr_link routed, run r11](runs/images/r11_jbr_link_routed.png)

*The routed partition (run r11): the SRAM block in the west half with the middle
channel between its rows, the clock corridor, and the crossbar and 204B lanes in the
east half.*

**The design is not signed off.** The figures below come from the runs named beside
them (runs/runs.rst gives each run's commit). Both levels are routed to GDS with hand-off views and have a full `signoff run`
report. The RTL is that of commit eb5b203, the partition's layout is run r11 and the top's r12,
signed off in runs r13 and r14 from commit ab02bcf on. Every miss stands in signoff/pending.

| Target (specification) | Measured | Run |
|---|---|---|
| 128 payload bits per cycle per link, no stalls | 128 on the lowest link | b05 |
| Link clock 133.33 MHz at slow, aged (setup, sign-off extraction) | jbr_link: met, worst +0.038 ns; coiba_jbr: met, worst +0.263 ns with the partitions' timing views; flat across both levels -0.168 ns on one path from a top scan input into a partition chain (pending) | r13, r12, r14 |
| Hold at slow and fast | jbr_link: -0.101 ns at fast on 17 north-pin input registers (pending); coiba_jbr: -0.015 ns at fast on 7 scan data paths in the strip (pending); flat across the levels -0.018 ns at fast on 14 paths (pending) | r13, r12, r14 |
| Pins to buffer write at most 4 cycles | 4 (block data) | `make latency` at eb5b203 |
| Buffer read to east pins at most 12 cycles | 9 | `make latency` at eb5b203 |
| Partition utilization 53% within two points, routed | 53.16% | r11 |
| Outline about 1.3 times as wide as tall | 3,066.72 x 2,373.84 um, 1.29 | r12 |
| Channels at most 30 um | 18.90 um | r12 |
| Skew 0.7 ns, insertion delay 5.1 ns through the hierarchy | 1.114 ns at slow (pending) and 0.645 ns at fast over 15,444 registers flat, insertion 3.062 ns; SRAM clock pins -0.010 to +0.116 ns from the mean | r12, r14 |
| Maximum transition 1.0 ns data, 0.5 ns clock | jbr_link: 2 pins at 1.051 ns (pending); coiba_jbr: 91 pins at slow, worst 2.075 ns on the scan enable of cloned clock gates (pending) | r13, r12, r14 |
| Clock nets above the leaves on Metal4/Metal5 at twice width and spacing | jbr_link: 33 of 184 nets have 2 to 14 um on Metal2/Metal3 (pending); top: 34 of 67 nets (pending) | r11, r12, r14 |
| Static IR drop 2% (1.2% partition, 0.8% top) | jbr_link: 0.147%; coiba_jbr: 0.314% | r13, r12, r14 |
| jbr_link about 17,000 cells | 18,118 synthesized, 25,897 routed with scan, tree and repair | b05, r11 |
| coiba_jbr about 10,000 own cells | 14,298 synthesized | r12 |
| Bench coverage 90% of lines and branches | 99.6% of lines, 98.6% of branches | b05 |
| Mutants 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | b05 |
| DRC (kit deck) and LVS | jbr_link: DRC with the kit deck and LVS pass (SRAMs as the kit's black boxes, density not checked); coiba_jbr: DRC with the kit deck and LVS pass (partitions as black boxes, passed in their own report; density not checked) | r13, r12, r14 |
| Sign-off at both levels | jbr_link: SIGNOFF OPEN, 26 checks pass, slack and electrical open; coiba_jbr: SIGNOFF FAIL in its first full run, 21 checks pass; structure and crossings pass since on the same layout after the configuration listed the APB crossings, power, ir and levels were run again after the partition's report was written (power 337.7 mW, levels OPEN through the partition), and slew, fanout, hold, port skew, the abstract's Metal5 obstruction and the missing record stay open | r13, r12, r14 |

## What is closed and what is open

RTL freeze is declared at commit eb5b203. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification and interface documents, the reference model and its
vectors, the whole RTL at full size (16 SRAMs), including the six cases of the second
plan review (block alignment, the link held in CGS until both lanes are released, the
lanes' write phase with an offset fault bit, commits held for SYSREF until the link is
aligned), the self-checking top-level bench with twelve runs that all pass, coverage and
mutants above their bars, constraints by mode, the grade set-up, synthesis of both
levels, the partition routed to GDS with its hand-off views at 53.16% utilization, and
the top routed to a merged GDS with its views, its global route without overflow and 0 router violations, its 40 scan chains shifting through, and the project's own checks all run (flat timing, skew and insertion through the hierarchy, utilization, trunk rule, scan shift, four-state reset check, latency bounds).

Open, with figures in signoff/pending: the partition's hold at fast on 17 north-pin input registers (-0.101 ns) and 2 slew pins
(1.051 ns), which the ECO stage mends but whose routing is not clean yet at sign-off (41 open
trunk nets after an incremental reroute); the top's slew on the scan enable of cloned clock
gates (91 pins, 2.075 ns), a clock buffer with a fanout of 16, hold at fast on 7 scan data
paths (-0.015 ns), port skew 0.627 ns on one register, and the Metal5 difference between the
partition's abstract and the copy the top is built on; flat timing (setup -0.168 ns on one path,
hold -0.018 ns on 14); skew through the hierarchy 1.114 ns at slow against 0.7 ns; the trunk
rule (33 of 184 partition nets, 34 of 67 top nets with short Metal2 or Metal3 runs); the top's
record row. Three mutants of the partition's control draw survive (17 of 20, bar 14), one of
which (an ILAS configuration octet of 0xFC with scrambling on) wants a bench run. `make signoff`
exists but has not been run end to end; the figures here come from the stage targets and
sign-off runs named in the table. Known departures from the plan are listed in
doc/design_review.rst: the partition grid has no Metal5 straps over the logic (in this kit
Metal1 and Metal5 both run horizontally and pdngen stops with PDN-0179), and the top reads its
own copy of the partition abstract, without the Metal5 obstruction, so that TopMetal1 stays open
over the partitions.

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
| `make eco-link` | the partition's ECO stage on the routed database (not in the hand-off chain yet) |
| `make views-top TOP_VIEWS=FOLDER` | the top to GDS and views on a copy of the partition's views |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make latency` | the two latency bounds on the elaborated partition |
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
