Runs
====

One row per run that decided something. Timing is setup at the slow corner
(1.08 V, 125 C) with the grade derates, 225 ps of uncertainty and ideal clocks
unless the row says otherwise. "Before" a commit means the working copy whose
content that commit then added. "Trees" are the reset and scan-enable buffer trees,
which the partition times with a 4.0 ns budget from its north pins. Overflow is
the trial global route that ORFS runs during placement. DRC is empty until a run
reaches detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - before 6fcd04f
     - jbr_link
     - synthesis, window sweep
     - -0.51 (ideal, no wires)
     -
     -
     -
     -
     - 11,876 to 15,588 cells
     - `r01 <r01_window_sweep.rst>`__
   * - r02
     - before a4d9b2a
     - jbr_link, 64 nibbles
     - placement and post-place repair
     - -1.230, then -0.032
     - -517.9, then -0.282
     - not run
     - 0
     -
     - 18,261 cells, 310,487 um2, 50.6%
     - `r02 <r02_first_placement.rst>`__
   * - r03
     - before a4d9b2a
     - coiba_jbr, early views
     - placement
     - -2.594 data, -6.424 trees
     - -13.19 data, -6,525 trees
     - not run
     - 143,116
     -
     - 18,503 cells, 349,071 um2
     - `r03 <r03_top_first_placement.rst>`__
   * - r04
     - a4d9b2a
     - jbr_link, 96 nibbles
     - placement and post-place repair
     - +0.018
     - 0
     - not run
     - 0
     -
     - 20,984 cells, 342,379 um2, 52.9%
     - `r04 <r04_placement_96.rst>`__
   * - r05
     - 81b48fa
     - jbr_link, band re-derived
     - placement and post-place repair
     - +0.006
     - 0
     - not run
     - 0
     -
     - 21,075 cells, 343,831 um2, 50.6%
     - `r05 <r05_band_rederived.rst>`__
   * - b01
     - ab2f2c7
     - coiba_jbr
     - signoff lock, design, bench
     - -
     - -
     - -
     - -
     - -
     - bench_payload_bits_per_cycle 128
     - `b01 <b01_bench.rst>`__
   * - b02
     - 307e0c0
     - coiba_jbr
     - signoff mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - mutants 20 of 30 and 14 of 20; lines 97.9%, branches 96.3%
     - `b02 <b02_mutants_coverage.rst>`__
   * - b03
     - 0ed5bae
     - coiba_jbr
     - signoff mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - mutants 25 of 30 and 18 of 20; lines 99.8%, branches 99.0%
     - `b03 <b03_bench_sharpened.rst>`__
   * - r06
     - 32be9cb
     - jbr_link
     - routed, GDS and views
     - +0.022 (slow, extracted)
     - 0
     - -0.050 (fast, 4 endpoints)
     - 0
     - 0
     - 22,340 cells, 379,044 um2, 53.1%
     - `r06 <r06_link_routed.rst>`__
   * - r07
     - 1a40489
     - coiba_jbr, routed partition views
     - placement and the strip's clock tree
     - +0.224 (slow, func, after the tree)
     - 0
     - -0.222 (fast, 89 endpoints)
     - 0
     -
     - 19,177 strip cells, 379,988 um2, strip 48.4%
     - `r07 <r07_top_floorplan.rst>`__
   * - r08
     - 42b30ab
     - jbr_link
     - full signoff run
     - -0.004 (recovery, slow)
     - -0.007
     - -0.054 (fast, 2 endpoints)
     - -
     - 0 (kit deck)
     - 22 checks pass, 7 fail
     - `r08 <r08_link_signoff.rst>`__
   * - r09
     - e847777
     - coiba_jbr
     - strip clock tree, global route
     - +0.088 (slow, func)
     - 0
     - -0.109 (fast, 22 endpoints)
     - 0
     -
     - 19,276 strip cells, 390,582 um2, strip 49.8%
     - `r09 <r09_top_tree_balance.rst>`__
   * - b04
     - ec45b78
     - both
     - make ci in a fresh clone
     - -
     - -
     - -
     - -
     - -
     - mutants 28 of 30 and 20 of 20; all other steps pass
     - `b04 <b04_ci_clone.rst>`__
   * - b05
     - fa867ed
     - top bench
     - bench, mutants, coverage after the second review
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs; mutants 29 of 30 and 20 of 20; 99.6% lines, 98.6% branches
     - `b05 <b05_second_review.rst>`__
   * - b06
     - c2187a9
     - top bench
     - bench, unit benches, model, mutants, coverage after review rows 17 and 18
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs; partition mutants 30 of 30 and 18 of 20, top 29 of 30 and 20 of 20; lines 100% and 99.8%, branches 100% and 98.9%
     - `b06 <b06_review_rows.rst>`__
   * - r11
     - 61f4c00 (RTL eb5b203)
     - jbr_link
     - GDS and views, block aligners, band 3,046.56 x 506.52 um
     - +0.077 (extracted)
     - 0
     - -0.116 at fast
     - 0
     - 0
     - 53.2%, 25,897 cells
     - `r11 <r11_link_rebuilt.rst>`__
   * - r12
     - 6cceb7a to ab02bcf (RTL eb5b203)
     - coiba_jbr
     - GDS and views on r11's views
     - +0.167 (global route)
     - 0
     - +0.047 at fast (global route)
     - 0
     - 0
     - strip 50.5%, 21,448 cells
     - `r12 <r12_top_routed.rst>`__
   * - r13
     - 0db9327 (layout r11)
     - jbr_link
     - full sign-off, recorded
     - +0.038
     - 0
     - -0.101 at fast
     - -
     - 0 (kit deck)
     - 53.16%
     - `r13 <r13_link_signoff.rst>`__
   * - r14
     - ab02bcf (layout r12)
     - coiba_jbr
     - full sign-off, then power, ir, levels again (r14b)
     - +0.263
     - 0
     - -0.015 at fast
     - -
     - 0 (kit deck)
     - IR 0.314%, 337.7 mW
     - `r14 <r14_top_signoff.rst>`__
   * - r16
     - b025228 to 9bca9cb (RTL cb9ddb7), 6 threads
     - coiba_jbr
     - GDS and views, own checks, sign-off without drc, lvs and the function checks
     - -0.235 (two clock-gating checks)
     - -0.368
     - -0.007 at fast
     - 0
     - 0 (router)
     - strip 52.5%, 22,764 cells
     - `r16 <r16_top_closure.rst>`__
   * - r10
     - 42b30ab with r08's answers
     - jbr_link
     - full signoff run, recorded
     - -0.004 (recovery, slow)
     - -0.007
     - -0.054 (fast, 2 endpoints)
     - -
     - 0 (kit deck)
     - 26 checks pass, 2 fail; IR 0.13%
     - `r10 <r10_link_signoff_record.rst>`__
   * - b07
     - 347d59b (mutant runs), 8b1c957 (proofs)
     - jbr_link, coiba_jbr
     - signoff mutants, make proofs
     - -
     - -
     - -
     - -
     - -
     - survivors 94, 102 and top 4 killed by unit benches; top 4 proved equal at the partition ports
     - `b07 <b07_mutant_proofs.rst>`__
   * - r15
     - 9e56665 (RTL cb9ddb7)
     - jbr_link
     - routed, views; sign-off timing
     - +0.061 (sign-off)
     - 0
     - +0.006 at fast (sign-off)
     - -
     - 0 (router)
     - 25,481 cells, 52.11%
     - `r15 <r15_link_closure.rst>`__
   * - r15 trial
     - 0b4cc72 with strap clearance and 120 um leaf reach
     - jbr_link
     - routed, sign-off timing; not kept
     - +0.068 (sign-off)
     - 0
     - +0.017 at fast (sign-off)
     - -
     - 0 (router)
     - 25,491 cells, 52.1%; 2 SRAM outputs over 64 fF
     - `r15 <r15_link_closure.rst>`__
   * - r17
     - a024602 (layout r15)
     - jbr_link
     - full sign-off with --record
     - +0.061 (sign-off)
     - 0
     - +0.006 at fast (sign-off)
     - -
     - 0 (kit deck)
     - SIGNOFF PASS, 29 checks
     - `r17 <r17_link_signoff_record.rst>`__
   * - h01
     - 810381c (layouts of the top's work area)
     - jbr_link, coiba_jbr
     - make handoff trial, not the final databases
     - -
     - -
     - -
     - -
     - -
     - 22 of 23 hand-off checks pass; the top's netlist check fails for want of a sign-off report
     - `h01 <h01_handoff_trial.rst>`__
   * - r18
     - 8428f71 to 8b9b545 (reverted)
     - coiba_jbr on layout r15's views
     - clock trees; global route did not finish in three attempts
     - -
     - -
     - -
     - 251 (233 on Metal4)
     - -
     - 1,101 and 1,178 strip delay cells
     - `r18 <r18_top_on_r15_attempts.rst>`__
   * - r19
     - cf1c519, a5b1003
     - coiba_jbr on layout r15's views
     - routed, GDS and views; ECO stage tried, left out of the chain
     - +0.655 (global route, func)
     - 0
     - +0.047 at fast (global route)
     - 0 (6 rules dropped inside the router)
     - 0 after routing and antenna repair
     - strip 52.9%, 23,085 cells
     - `r19 <r19_top_on_r15.rst>`__
   * - r20
     - cf1c519 (r20a), a5b1003 (r20)
     - coiba_jbr, layout r19
     - full sign-off with --record
     - +0.447 (sign-off)
     - 0
     - -0.035 at fast, 1 endpoint (sign-off)
     - -
     - 0 (kit deck)
     - SIGNOFF OPEN, 28 checks; hold, slew and port buffers open (r20a: FAIL on stale pending rows)
     - `r20 <r20_top_signoff.rst>`__
   * - r21
     - cf1c519, 4e9ab3c
     - both, clean checkouts
     - make signoff from an empty build folder
     - -
     - -
     - -
     - -
     - -
     - run 1 stopped at top-link-views (fixed); run 2: partition unlike r15, its sign-off FAIL on one SRAM output load; top built with 20 routing violations left; stopped by hand as the top's sign-off began
     - `r21 <r21_make_signoff.rst>`__
   * - h02
     - a5b1003 (working copy with uncommitted documents)
     - jbr_link r15, coiba_jbr r19
     - make handoff on the final databases, flows left alone
     - -
     - -
     - -
     - -
     - -
     - 23 of 23 hand-off checks pass, 40 files
     - `h02 <h02_handoff_final.rst>`__
   * - r22
     - 6a0e593
     - coiba_jbr, layout r19 with the ECO stage
     - ECO with a full reroute; full sign-off with --record
     - +0.412 (sign-off)
     - 0
     - +0.041 at fast (sign-off)
     - -
     - 0 (kit deck)
     - SIGNOFF OPEN, 29 checks; 6 slew pins and the port buffers open
     - `r22 <r22_top_eco.rst>`__
   * - h03
     - 6a0e593 (working copy with the switch to the ECO's variant)
     - jbr_link r15, coiba_jbr r22
     - make handoff on the final databases, flows left alone
     - -
     - -
     - -
     - -
     - -
     - 23 of 23 hand-off checks pass, 40 files
     - `h03 <h03_handoff_r22.rst>`__
   * - r23
     - 8f6714c, 366401b, ba5df1f, 1623e1d
     - both, a clean checkout
     - make signoff end to end; partition SIGNOFF PASS, rebuilt top SIGNOFF FAIL (31 TopMetal1 shorts)
     - +0.060 (jbr_link)
     - 0
     - +0.015 (jbr_link)
     - 0 (top global route)
     - 0 (jbr_link)
     - 52.10% (jbr_link)
     - `r23 <r23_make_signoff.rst>`__
   * - r24
     - 5a2efdf (branch port-buffers)
     - coiba_jbr on layout r15's views, port buffers in the margins
     - global route, failed in three attempts
     - -
     - -
     - -
     - 259, 259, 283
     - -
     - 1,168 port buffers (sg13g2_buf_1), each within 10 um of its port
     - `r24 <r24_port_buffers_trial.rst>`__
   * - r25
     - cc85fcd (trial on r23's tree database)
     - coiba_jbr, TopMetal1 tracks beside the straps closed
     - detailed route, first pass set
     - -
     - -
     - -
     - 0
     - 0 after 5 passes (r23: 17 after 20)
     - -
     - `r25 <r25_topmetal1_tracks.rst>`__
   * - r26
     - 4077c8c (build), 714ab01 (top's record and release runs)
     - both, a clean checkout: release 1.0
     - make signoff end to end; partition SIGNOFF PASS and PASS at --release; top SIGNOFF OPEN (port buffers), FAIL at --release on that item
     - +0.060 (jbr_link), +0.647 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.044 (coiba_jbr)
     - 0 (top global route)
     - 0 at both levels
     - 52.10% (jbr_link)
     - `r26 <r26_release.rst>`__
   * - h04
     - 714ab01 (runs/signoff.csv as written by r26)
     - jbr_link r26, coiba_jbr r26
     - make handoff after make signoff in the clean checkout of r26; its flows had nothing to do
     - -
     - -
     - -
     - -
     - -
     - 23 of 23 hand-off checks pass, 40 files
     - `h04 <h04_handoff_release.rst>`__
   * - r27
     - 222e9c4 (the README's commands), 0463387 (fix, rebuild)
     - both, clean checkouts: the README's sequence as a new user, then the builds again at the fix
     - at 222e9c4 the partition's tree broke a tie by memory address and the top's global route overflowed; at 0463387 the partition's database and the top's DEF, netlist and GDS are r26's again
     - +0.025 (jbr_link at 222e9c4)
     - -
     - +0.015 (jbr_link at 222e9c4)
     - 241 (top at 222e9c4)
     - -
     - -
     - `r27 <r27_new_user.rst>`__
   * - r28
     - 4077c8c (r26's layouts), b737b7e (antenna-strict)
     - both, release 1.0 layouts; scratch clone for the trial
     - the kit's antenna deck made strict on both GDS: 2 gates in the partition's south SRAMs over 200 (219.6, 228.8); trunk trial with finer routing cells for the detailed router, not merged
     - -
     - -
     - -
     - -
     - partition 0; top 2 shorts at 3.6 um cells
     - -
     - `r28 <r28_antenna_strict_trunk_cells.rst>`__
   * - r29
     - 7efc704 (sram-diodes, not merged alone)
     - both, a clean checkout: one diode a net beside the SRAMs
     - partition SIGNOFF PASS, strict antenna deck 3 gates over 200 (200.8 to 223.1); top global route overflowed, stopped
     - +0.041 (jbr_link)
     - 0
     - +0.016 (jbr_link)
     - 224 (top global route: Metal4 214)
     - 0 (jbr_link)
     - -
     - `r29 <r29_sram_diodes_one_a_net.rst>`__
   * - r30
     - 5778426 (build), 127fd12 (main with the records)
     - both, a clean checkout: release 1.1
     - make signoff end to end with a diode beside each SRAM pin of the long SRAM input nets; partition SIGNOFF PASS and no strict-antenna marker; top SIGNOFF OPEN (port buffers), one strict-antenna gate at 201.4
     - +0.047 (jbr_link), +0.519 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.038 (coiba_jbr)
     - 0 (top global route)
     - 0 at both levels
     - 52.13% (jbr_link)
     - `r30 <r30_release_1_1.rst>`__
   * - h05
     - 5778426 (runs/signoff.csv as written by r30)
     - jbr_link r30, coiba_jbr r30
     - make handoff after make signoff in the clean checkout of r30; its flows had nothing to do
     - -
     - -
     - -
     - -
     - -
     - 23 of 23 hand-off checks pass, 40 files
     - `h05 <h05_handoff_release_1_1.rst>`__
   * - r31
     - 664ae09 to e14d630, on a copy of r30's top
     - coiba_jbr, ECO stage
     - the strict-antenna gate's cause (the gate's Metal1, which the flow's check leaves out) and a diode step after the ECO's route; logs lost with the machine
     - +0.519 (r31a, after the step)
     - -
     - +0.038 at fast (r31a)
     - -
     - 0 (r31a); 2 slew pins, 1.216 ns, from two nets routed again
     - 14 gates above 0.9 of the limit, 0 after
     - `r31 <r31_top_antenna_eco.rst>`__
   * - b08
     - 3ecce48
     - both
     - make ci in a fresh clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 16 passed, 0 failed
     - `b08 <b08_ci_clone.rst>`__
   * - r33
     - 3ecce48
     - both, a clean checkout
     - make signoff and make handoff; the top's antenna step kept every wire and left its 14 diodes' pins open; partition SIGNOFF PASS as r30, top SIGNOFF FAIL (routing, LVS, parasitics: 14 opens)
     - +0.047 (jbr_link), +0.519 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.038 (coiba_jbr)
     - 0 (top global route)
     - 0 at both levels; 14 open nets in the top
     - 52.13% (jbr_link)
     - `r33 <r33_make_signoff_open_diodes.rst>`__
   * - r34
     - e176d19 (on r33's stages before the top's ECO)
     - both
     - make signoff: the top's antenna diodes routed on their own guides; partition SIGNOFF PASS, top SIGNOFF OPEN (port buffers) with 0 opens; no strict-antenna marker at either level
     - +0.047 (jbr_link), +0.519 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.038 (coiba_jbr)
     - 0 (top global route, r33)
     - 0 at both levels
     - 52.13% (jbr_link)
     - `r34 <r34_top_antenna_diodes.rst>`__
   * - h06
     - e176d19 (runs/signoff.csv as written by r34)
     - jbr_link r33, coiba_jbr r34
     - make handoff HANDOFF_FLOWS= after r34, and make handoff-bad
     - -
     - -
     - -
     - -
     - -
     - 25 of 25 hand-off checks pass, 40 files; 13 of 13 bad cases fail
     - `h06 <h06_handoff_r34.rst>`__
   * - b09
     - 4cc3482
     - both
     - make ci in a fresh clone with an empty HOME, after r34
     - -
     - -
     - -
     - -
     - -
     - 16 passed, 0 failed
     - `b09 <b09_ci_clone.rst>`__
   * - r35
     - c8dc7ea (build inputs of e176d19)
     - both, a clean checkout: release 1.2
     - make signoff and make handoff end to end; repeats r34 (top DEF and netlist byte for byte); partition SIGNOFF PASS, top SIGNOFF OPEN (port buffers); no strict-antenna marker
     - +0.047 (jbr_link), +0.519 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.038 (coiba_jbr)
     - 0 (top global route)
     - 0 at both levels
     - 52.13% (jbr_link)
     - `r35 <r35_make_signoff_release_1_2.rst>`__
   * - r36
     - cd079c7 (on r35's stages before the top's ECO)
     - both
     - make signoff: the top's antenna step on the ECO's route procedure, trunk diodes with a stack of their own; same 14 diodes, partition SIGNOFF PASS, top SIGNOFF OPEN (port buffers); trunk rule unchanged (800); no strict-antenna marker
     - +0.047 (jbr_link), +0.519 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.038 (coiba_jbr)
     - 0 (top global route, r35)
     - 0 at both levels
     - 52.13% (jbr_link)
     - `r36 <r36_antenna_step_tidy.rst>`__
   * - h07
     - cd079c7 (runs/signoff.csv as written by r36)
     - jbr_link r35, coiba_jbr r36
     - make handoff after r36
     - -
     - -
     - -
     - -
     - -
     - 25 of 25 hand-off checks pass, 40 files
     - `h07 <h07_handoff_r36.rst>`__
   * - b10
     - bff3558
     - both
     - make ci in a fresh clone with an empty HOME, on a rebuilt machine
     - -
     - -
     - -
     - -
     - -
     - 16 passed, 0 failed
     - `b10 <b10_ci_clone.rst>`__
   * - r37
     - bff3558 (build inputs of cd079c7)
     - both, a clean checkout: release 1.3
     - make signoff and make handoff end to end on a rebuilt machine; repeats r36 (runs/signoff.csv unchanged, routed top's picture byte for byte); partition SIGNOFF PASS, top SIGNOFF OPEN (port buffers); no strict-antenna marker; trunk rule 19, 800 and 56; 25 of 25 hand-off checks; release bars: partition PASS (29), top FAIL on port buffers only (29 pass)
     - +0.047 (jbr_link), +0.519 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.038 (coiba_jbr)
     - 0 (top global route, after 11 extra passes)
     - 0 at both levels
     - 52.13% (jbr_link)
     - `r37 <r37_make_signoff_release_1_3.rst>`__
   * - r38
     - before 42e66bd
     - coiba_jbr
     - clock tree and global route on copies of r37's placed top, outside make: each delay chain laid against its load; 932 to 1,172 of 1,210 chain nets within 1.5 um (80 in r37); routed in r39 and r40
     - -
     - -
     - -
     - 210 to 246 at first; 2 after 30 passes with the spine and the chains' two-pin nets left out of global routing; 0 after 53 of 60 passes
     - -
     - -
     - `r38 <r38_chain_rows_trial.rst>`__
   * - r39
     - 42e66bd (on r37's stages before the top's clock tree)
     - coiba_jbr
     - make signoff, stopped in the top's ECO: delay chains in rows, the spine and two-pin clock nets left out of global routing, 60 passes; trunk 748 and 46 before the ECO; chain cells turned back by the global route stage, chains over each other
     - +0.747 (global route)
     - 0
     - +0.045 at fast (global route)
     - 0 after 53 passes
     - 0
     - -
     - `r39 <r39_chain_rows_route.rst>`__
   * - r40
     - 9754d1e (on r37's stages before the top's clock tree)
     - both
     - make signoff with the chain cells held and the check of a place mended: trunk 303 and 40 before the ECO (r37 800 and 56); the top's ECO stopped on one antenna gate (a leaf clock pin above 0.9 after its diode); partition SIGNOFF PASS; the change taken out of the flow again (runs/r40_chain_rows.patch)
     - +0.745 (global route)
     - 0
     - +0.038 at fast (global route); -0.126 on 16 endpoints before the ECO
     - 0 after 38 passes
     - 0 (before the ECO)
     - -
     - `r40 <r40_chain_rows_signoff.rst>`__
   * - r41
     - 5a9a3bf with runs/r41_port_columns.patch (on release 1.3's inputs, outside make)
     - coiba_jbr
     - port buffers in 10.08 um columns of rows beside the partitions, the margins kept for routing (die 3,086.88 x 2,373.84 um); every port buffered, at most 14.3 um from its partition pin; ten global routes, none free of overflow; not in the flow (runs/r41_port_columns.patch)
     - +1.84 on the west ports, +3.20 on the east ones (clock tree, placement parasitics)
     - -
     - +0.17 at fast on the ports
     - 589 at first, best 12 after 60 passes (Metal2 closed in the margins, Metal4 in the columns)
     - -
     - -
     - `r41 <r41_port_buffer_columns.rst>`__
   * - r42
     - 3d89051
     - both, a clean checkout: release 1.4
     - make signoff and make handoff end to end: delay chains laid against their loads (r38 to r40) with the ECO's antenna step mended (a diode under the gate's own Metal2) and its slew selection at 0.8 ns; partition SIGNOFF PASS, top SIGNOFF OPEN (port buffers); no strict-antenna marker; trunk rule 19, 300 and 43; 25 of 25 hand-off checks
     - +0.047 (jbr_link), +0.364 (coiba_jbr)
     - 0
     - +0.015 (jbr_link), +0.038 (coiba_jbr)
     - 0 (top global route, after 38 passes)
     - 0 at both levels
     - 52.13% (jbr_link)
     - `r42 <r42_make_signoff_release_1_4.rst>`__
   * - b11
     - 3d89051, 8687a01
     - both
     - make ci in a fresh clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 16 passed, 0 failed
     - `b11 <b11_ci_clone.rst>`__
   * - r43
     - 91a543f to d9f3fd2 (RTL of 91a543f, partition flow of 31d0995)
     - both, a fresh clone
     - the five port defects mended: partition laid out again with one more repair_design after global route (SRAM read enable at 0.6927 ns before it), SIGNOFF PASS and PASS under --release; top's global route overflowed at the west end of the channel under u_link0 in four builds on the new views (60 and 150 passes, six channel rows, placement not timing-driven), none kept; top not laid out on the new RTL
     - +0.002 (jbr_link)
     - 0
     - +0.027 (jbr_link)
     - 179 (top, 60 passes), 165 (150 passes)
     - 0 (jbr_link)
     - 52.16% (jbr_link)
     - `r43 <r43_relayout_port_defects.rst>`__
   * - b12
     - 9a76e40, d9f3fd2, dd6199a
     - both
     - make ci in fresh clones with an empty HOME: at 9a76e40 the design check failed on a bench of 14 runs (at most 12); at d9f3fd2 every step passed
     - -
     - -
     - -
     - -
     - -
     - 14 passed, 2 failed; then 16 passed, 0 failed (d9f3fd2 and dd6199a)
     - `b12 <b12_ci_clone.rst>`__
   * - r44
     - afdf943 to a3774d5 (top flow from 34db117), on r43's partition
     - coiba_jbr, r43's clone
     - the top's logic kept in the strip (soft blockage over the channels, synthesized cells south of the strip moved onto its first row): global route with no overflow in 2 minutes (r43: 179); detailed route left 19 TopMetal1 markers over u_link0; the ECO kept them and stopped on its antenna guard twice; a short repair in a session of its own and a guard that stops only at the limit went in; ECO built again
     - +0.482 (5_1_grt, flow's report)
     - 0
     - +0.050 (5_1_grt)
     - 0
     - 19 (base route)
     - 52.0% (strip)
     - `r44 <r44_top_strip_logic.rst>`__
   * - b15 to b17
     - 34db117, 24ad7a2, cd82469
     - both
     - make ci in fresh clones with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 16 passed, 0 failed (each)
     - `b15 to b17 <b15_b17_ci_clone.rst>`__
   * - r45
     - 6618b0b, then fcefd2f's open_fix stage (top)
     - both, clean checkout
     - make signoff end to end on the mended RTL: partition as r43 (SIGNOFF PASS); top failed on 2 clock nets left open by the short repair and setup -0.003 ns; a stage after the ECO routes open nets again and repairs setup on sign-off's extraction (1 cell sized up); top's trunk report regressed to 736 and 100 nets (default-width trunk wires after the short repair)
     - +0.427 (top, sign-off)
     - 0
     - +0.041 (top, fast)
     - 0
     - 0
     - -
     - `r45 <r45_make_signoff_open_fix.rst>`__
   * - b18
     - fcefd2f
     - both
     - make ci in a fresh clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 16 passed, 0 failed
     - `b18 <b18_ci_clone.rst>`__
   * - r46
     - 84e5768
     - both, clean checkout
     - make signoff end to end: the top's repairs after its ECO route every net with the clock rule again with the rule in force, and a trunk round at both levels routes trunk nets with lower-layer runs again from their pins; trunk rule 15 of 122 (partition), 211 of 1,621 and 27 of 139 (top), none at the default width; partition SIGNOFF PASS, top SIGNOFF OPEN on its port buffers only
     - +0.536 (top, sign-off); +0.002 (partition)
     - 0
     - +0.041 (top, fast); +0.026 (partition)
     - 0
     - 0
     - -
     - `r46 <r46_make_signoff_trunk_rule.rst>`__
   * - b19
     - 71027d5
     - both
     - make ci in a fresh clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 16 passed, 0 failed
     - `b19 <b19_ci_clone.rst>`__
