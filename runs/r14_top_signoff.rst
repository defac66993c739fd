r14: first full sign-off of the top
===================================

``signoff run signoff/coiba_jbr.toml -j 8`` on run r12's layout (commit ab02bcf), while the
partition's recorded run r13 was still writing its own report. The first attempt stopped in
Yosys on the final netlist, where a net and an instance shared a name (746 nets, see r12);
after the rename the run gave::

  PASS  drc          3 of 3 items passed, 2666 s
  PASS  lvs          10 of 10 items passed, 889 s
  FAIL  electrical   8 of 19 items passed
        fail slew/func/slow_1p08V_125C: 91 pins over; worst
             u_param_commit/g_link[3].u_active_gate/u_cell_copy2/SCE 2.075 ns (at most 1)
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst
             clkbuf_0_u_err_counters/g_link[1].bank_clk_copy1/X 16 (at most 8)
  FAIL  slack        34 of 36 items passed
        fail hold/func/fast_1p32V_m40C: -0.015488 ns (at least 0), u_err_counters/bank_param2[111]
             to u_param_commit/active_release[79]$_DFF_PN0_/SCD; 7 of 7738 endpoints miss
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/link_clk: 0.62689 ns (at most 0.5),
             g_link[2].u_lemc_lmfc/lmfc_start$_DFF_PN0_/CLK at 1.839, mean 2.466
  FAIL  macros       6 of 7 items passed
        fail lef/jbr_link: 1 differences from the LEF that the layout was made with: the
             obstructions on Metal5
  FAIL  structure, crossings (configuration, see below)
  ERROR power, ir, levels: there is no file build/signoff/jbr_link/report.json
  ERROR record: runs/signoff.csv has no row for coiba_jbr
  SIGNOFF FAIL coiba_jbr (not signed off): 21 passed

Passed: lock, size, placement, design, antenna, grid, equiv, parasitics, corners, bench (12 of
12 runs), coverage (99.6% lines), routing, rtl, exceptions, constrained, sdc, gatesim (24 of
24), LVS and DRC with the kit's deck (the partitions as black boxes, passed in their own
report; density not checked), mutants (29 of 30 and 20 of 20) and goals. Setup at slow meets
with +0.263 ns, with the partitions timed by their Liberty views.

Diagnosis and what followed. ``structure`` listed 11 APB input bits that no register reads and
``crossings`` 1,408 crossings without an entry, because the top's configuration had never
described them. The configuration now lists the unread bits and the APB-to-link crossings with
their reasons, and ``--only structure,crossings`` passes on the same layout (7 of 7 each).
``power``, ``ir`` and ``levels`` read the partition's report, which r13 had emptied while it
ran; they were run again once r13 had finished (below). The slew misses are the scan enable
nets of the cloned commit clock gates, which the gate split leaves unbuffered, and the fanout
miss is a clock buffer above a split bank gate; both need the top's tree built again. The hold
misses are scan data paths inside the strip, and the port skew comes from a register on a
branch that also drives clock cells, which the leaf balance leaves alone. The Metal5
difference is the top's own copy of the partition abstract (design review change G). All of
these stand in signoff/pending. ``record`` needs a run with ``--record``, which has not been
made for the top.

Run again with ``--only power,ir,levels`` once r13's report was written (r14b)::

  PASS  power        4 of 4 items passed, 208 s
        note: each jbr_link counts with the 80.86 mW of its own run
  PASS  ir           2 of 2 items passed, 283 s
  OPEN  levels       0 of 1 items passed
        fail jbr_link: build/signoff/jbr_link/report.json says OPEN [open: listed at the block's level]
  figures: power_mw=337.72

The top's static IR drop is 0.314% against its share of 0.8%.
