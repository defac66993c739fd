r08: first full signoff run of jbr_link
=======================================

``signoff run signoff/jbr_link.toml -j 8`` on r06's routed partition, with the RTL and
bench of commit 42b30ab, took 47 minutes and ended SIGNOFF FAIL: 22 checks passed and
7 failed or could not run::

  PASS  structure, antenna, placement, crossings, grid, equiv, lvs, routing, macros,
        parasitics, corners, bench, coverage, exceptions, clocks, constrained, sdc,
        mutants, drc (and lock, size, design)
  ERROR rtl          read_slang: yosys had not finished after 15 minutes
  FAIL  electrical   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
  FAIL  slack        recovery/func/slow_1p08V_125C: -0.003988 ns, link_rst_n to u_rxc1/header_q[0]/RESET_B
                     removal/func/fast_1p32V_m40C: -0.003851 ns, link_rst_n to u_txb2/code_negative[3]/RESET_B
                     hold/func/fast_1p32V_m40C: -0.054135 ns, scan_in[3] to f_minus1_q[4]/SCD (2 endpoints)
  FAIL  gatesim      final/test=...: ERROR cycle 6: scan_out is 0100010000 in func mode
  ERROR power, ir    the workload fails on the final netlist (the same scan_out check)
  ERROR record       no runs/signoff.csv yet

DRC with the kit's deck and LVS both passed, with the SRAMs as the kit's black boxes;
density was not checked. Setup at slow in func is met apart from the 4 ps recovery
miss, hold at slow is +0.186 ns, utilization 53.08%, 0 router violations.

Causes and what followed:

* rtl. signoff's own read of the RTL spent over 15 minutes mapping the shift that
  reads the crossbar's select table, 256 rows of 224 bits. The table now has rows for
  the usable {F, residue} pairs only, behind a small index table, with the function
  unchanged (commit after 42b30ab, "Index the crossbar's select table by used rows
  only"). ``--only rtl`` then passed against the same routed netlist in 494 s.
* gatesim, power and ir. The bench held scan_out at 0 in func mode, which is true of
  the RTL only; in the layout each bit is the last register of its chain. The check
  was removed and the interface says that value is not specified. No other error was
  in the gate-level logs.
* electrical. The scan stitch connects each chain's last register straight to its
  scan_out port. A port buffer after stitching needs a new placement and route, so it
  stands in signoff/pending.
* slack. The recovery and removal misses are 4 ps on link_rst_n, and the hold miss
  is the scan input path into the north registers in func mode at fast. They stand in
  signoff/pending for an ECO on the routed database.

A second whole run with --record was started on the corrected bench and RTL.
