# Coiba-JBR

Coiba-JBR is a four-link JESD204C-to-JESD204B bridge on IHP SG13G2 at 133.33 MHz.
Each link takes two 64b/66b lanes from PHYs abutted on the west edge, aligns them in
a deskew buffer against the LEMC, repacks the samples into the 204B lane set and sends
them on four 8b/10b lanes to PHYs abutted on the east edge, 128 payload bits per cycle
each way. One hardened partition, `jbr_link` (four two-port SRAMs), bridges one link
and is placed four times in the top, `coiba_jbr`, which holds the APB3 register file,
SYSREF capture, LEMC/LMFC generation, SYNC~ handling and the error counters.

![jbr_link routed, run r06](runs/images/r06_jbr_link_routed.png)

*The routed partition (run r06): the SRAM block in the west half with the middle
channel between its rows, the clock corridor, and the crossbar and 204B lanes in the
east half.*

**The design is not signed off.** The figures below come from the runs named beside
them (runs/runs.rst gives each run's commit); the partition is routed to GDS, the top
is placed with its clock tree and globally routed.

| Target (specification) | Measured | Run |
|---|---|---|
| 128 payload bits per cycle per link, no stalls | 128 on the lowest link | b01 |
| Link clock 133.33 MHz at slow, aged (setup, jbr_link routed and extracted) | WNS +0.022 ns, TNS 0 | r06 |
| Hold at slow and fast (jbr_link) | +0.178 ns at slow; -0.050 ns at fast on 4 endpoints of the flow's merged mode | r06 |
| Pins to buffer write at most 4 cycles | 4 (block data) | `make latency` at 81b48fa |
| Buffer read to east pins at most 12 cycles | 9 | `make latency` at 81b48fa |
| Partition utilization 53% within two points, routed | 53.1% | r06 |
| Outline about 1.3 times as wide as tall | 2,999.04 x 2,305.80 um, 1.30 | r07 |
| Channels at most 30 um | 18.90 um | r07 |
| Top routable (global route, TopMetal1 over the partitions) | no overflow on any layer | r07 |
| Skew 0.7 ns, insertion delay 5.1 ns through the hierarchy | partition alone: skew 0.391 ns, insertion up to 2.403 ns at slow; top strip 0.76 ns (2.57 to 3.33 ns, placement parasitics); flat figure not measured | r06, r09 |
| Maximum transition 1.0 ns data, 0.5 ns clock | in the SDC; not measured after the tree | |
| Clock nets above the leaves on Metal4/Metal5 at twice width and spacing | partition: 72 of 184 nets have 2 to 18 um on Metal2/Metal3, 3 lack the rule (pending); top not built | r06 |
| Static IR drop 2% (1.2% partition, 0.8% top) | partition 0.13%; top not run | r10 |
| jbr_link about 17,000 cells | 15,588 synthesized, 22,340 routed with scan, tree and repair | r01, r06 |
| coiba_jbr about 10,000 own cells | 12,922 synthesized | r01 |
| Bench coverage 90% of lines and branches | 99.8% of lines, 99.0% of branches | b03 |
| Mutants 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 | b04 |
| DRC (kit deck) and LVS, jbr_link | both pass; SRAMs as the kit's black boxes, density not checked | r08, r10 |
| Sign-off at both levels | jbr_link: 26 checks pass, 2 fail (scan_out port buffers; 4 ps recovery and removal, 54 ps hold on a scan input), both pending; top: lock, design, bench and mutants pass, the rest not run | r10, b04 |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its
vectors, the whole RTL at full size (16 SRAMs), the self-checking top-level bench with
eleven runs that all pass, constraints by mode, the grade set-up, synthesis of both levels,
the partition placed within 5% of the period on a floorplan written by script, and the
partition routed to GDS with its hand-off views.

Open: the partition's signoff
misses listed in signoff/pending (scan_out port buffers, three small slack misses for an
ECO, the trunk rule's short Metal2 and Metal3 runs), the balance of the top's own clock tree (0.76 ns of
spread at slow), the top's hold at fast (22 endpoints, 15 of them a budget that the
partition's rxc inputs should own), the top's detailed routing and GDS, flat timing
across the levels, IR drop, DRC and LVS with the kit's decks, and the full `signoff run`
of the top. RTL freeze is not declared.
Known departures from the plan are listed in doc/design_review.rst: the partition grid
has no Metal5 straps over the logic (in this kit Metal1 and Metal5 both run horizontally
and pdngen stops with PDN-0179), and the top reads its own copy of the partition
abstract, without the Metal5 obstruction, so that TopMetal1 stays open over the
partitions.

## Using the repository

Tools that the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI checks, ending with a passed/failed count |
| `make synth-link`, `make synth-top` | synthesis of each level, cell counts in build/synth |
| `make place-link`, `make place-top` | floorplan and placement of each level |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make latency` | the two latency bounds on the elaborated partition |
| `make xcheck`, `make scan-shift` | four-state reset check, scan shift through every chain |
| `make unit` | unit benches of the partition's units |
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
