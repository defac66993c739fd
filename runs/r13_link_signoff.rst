r13: sign-off of the rebuilt partition
======================================

``signoff run signoff/jbr_link.toml -j 6`` on run r11's layout (flow commit 61f4c00, bench
and run list of commit 0db9327). A first full run stopped on a stale run list: the partition's
own ``designs/jbr_link.json`` still named the bench runs ``samples`` and ``scramble``, which had
been folded into the other runs, so bench, gatesim and mutants failed with ``unknown test
samples``. The list now follows the top's. The second run gave::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_xbar/place8030/A 1.051 ns (at most 1)
  OPEN  slack        34 of 36 items passed
        fail hold/func/fast_1p32V_m40C: -0.10076 ns (at least 0), lemc_start to lemc_start_q$_DFF_PN0_/D;
             17 of 6234 endpoints miss
  PASS  drc          3 of 3 items passed, 2874 s
  FAIL  record       9 of 15 items passed
        fail synth_cells: 18114, recorded as 15540 (within 311)
  SIGNOFF FAIL jbr_link (not signed off): 26 passed; failed: record; open: slack, electrical

Every other check passed: lock, size, design, structure, grid, equiv, antenna, placement,
crossings, macros, routing, power (80.9 mW), lvs, parasitics, corners, exceptions,
constrained, clocks, sdc, IR drop (0.147%, limit 1.2%), bench, coverage, gatesim (24 of 24),
rtl, mutants and DRC with the kit's deck (SRAMs as the kit's black boxes, density not checked).
``record`` compares the run with runs/signoff.csv, which still held r10's figures from before
the block aligners, so the run was repeated with ``--record`` to write the new ones (runs/signoff.csv
at the commit of this record). The repeated run gave the same figures and::

  SIGNOFF OPEN jbr_link (not signed off): 26 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (layout r06)
     - r13 (layout r11)
   * - setup slack at slow, func
     - met
     - +0.038 ns
   * - hold slack at fast, func
     - -0.054 ns (2 endpoints)
     - -0.101 ns (17 endpoints)
   * - pins over the slew limit
     - 0
     - 2 (1.051 ns)
   * - scan_out port buffers
     - 8 missing
     - present
   * - recovery and removal
     - -0.004 ns each
     - met
   * - clock skew, insertion at slow
     - 0.391 ns
     - 0.281 ns, 2.036 ns
   * - IR drop
     - 0.13%
     - 0.147%

The hold misses are the north-pin input registers, which the partition times against inputs
that may change 0.3 ns before the clock edge. The flow's repair reached +0.001 ns at global
route and lost 0.1 ns in detailed routing. The ECO stage mends hold and slew on this layout,
but its routing is not yet clean at sign-off (make eco-link, see the ECO notes in the README),
so both rows stay in signoff/pending. Three mutants of the control draw survive (17 of 20,
bar 14): ``wr_en_q`` of a deskew buffer without its reset and ``reinit`` stuck at 0 in the
link sequencer's whole-multiframe flag cannot be seen at a port as far as we can tell from
reading the RTL, because the lanes stay masked for at least two LEMC periods after a reset or
a reload; ``data_r5`` stuck at 1 in the replacement condition would replace an ILAS
configuration octet of 0xFC with scrambling on, which no bench run sends yet.
