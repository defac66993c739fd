r01: window sweep at trial synthesis
====================================

We synthesized jbr_link with the project's Yosys script (flow/synth/jbr_link.tcl,
hierarchical, ABC area script against the slow Liberty) at every WINDOW_NIBBLES
value from 48 to 96, on the working copy that commit 6fcd04f then added, to bring the partition nearest
the planned 17,000 cells. Counts leave out the buffers that ABC inserts.

.. list-table::
   :header-rows: 1

   * - WINDOW_NIBBLES
     - remap_xbar
     - jbr_link
     - with ABC buffers
   * - 48
     - 2,368
     - 11,931
     - 12,575
   * - 64
     - 3,922
     - 13,463
     - 14,382
   * - 80
     - 4,821
     - 14,367
     - 15,408
   * - 96
     - 5,979
     - 15,527
     - 16,796

No value reaches 17,000. The crossbar is far below the plan's 9,000 cells at 64,
because the mapping only ever sends input lane 0 to output lanes 0 and 1 and lane 1
to lanes 2 and 3, and a high nibble only ever takes an odd window nibble, so
synthesis removes three quarters of a full nibble crossbar. The 204B lanes are
larger than planned (about 1,380 cells each against 700), mostly the eight 8b/10b
encodings. We set WINDOW_NIBBLES to 96, which is nearest 17,000 and also supports
F = 10 and 12.

The top's own cells came to 12,922 (apb_regfile 3,757, err_counters 4,714,
param_commit 3,318 and the rest), against 10,000 planned.

Timing at synthesis, ideal clocks and no wires, for information: jbr_link -0.51 ns
at the crossbar select registers, the top's apb_clk -3.4 ns on an unbuffered
address decode of fanout 291. Neither is meaningful before placement.
