r10: second full signoff run of jbr_link, recorded
==================================================

``signoff run signoff/jbr_link.toml -j 10 --record`` on r06's routed partition with the
RTL and bench of commit 42b30ab plus the two answers to r08 (the re-indexed select
table and the bench without the scan_out check), 38 minutes::

  PASS  lock, size, design, structure, antenna, equiv, placement, parasitics, corners,
        crossings, grid, routing, exceptions, clocks, constrained, sdc, lvs, bench,
        coverage, macros, power, ir, gatesim (20 of 20), rtl (6 of 6), mutants, drc
  FAIL  electrical   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
  FAIL  slack        recovery/func/slow -0.003988 ns, removal/func/fast -0.003851 ns,
                     hold/func/fast -0.054135 ns (scan_in[3] to f_minus1_q[4]/SCD)
  SIGNOFF FAIL jbr_link (not signed off): 26 passed; failed: slack, electrical

The run started before the last two misses' rows went into signoff/pending, so it says
FAIL; with the rows it is OPEN. Figures from its report: static IR drop 0.13% (1.6 mV)
against the partition's 1.2%, 79.5 mW in the workload, skew 0.367 ns and latency
2.05 ns as signoff counts them, 53.08% utilization, 0 DRC markers, 97.8% of lines and
98.5% of branches covered. runs/signoff.csv holds its figures for the record check.

The misses left are small and all for the ECO stage: a port buffer on each scan_out
(which the stitch step should add), 4 ps of recovery and removal on link_rst_n, and
54 ps of hold on the scan input path of two north registers at the fast corner.
