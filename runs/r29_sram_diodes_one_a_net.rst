r29: one diode a net beside the SRAMs, and the top's global route on those views
===============================================================================

``make signoff`` was run in a fresh clone at commit 7efc704 with an empty build folder, on 15
cores. Commit 7efc704 adds, before the partition's global route, an ``sg13g2_antennanp`` beside
the first SRAM pin by name of each SRAM input net whose pins span more than 150 um (width plus
height of their box; ``LINK_SRAM_DIODE_SPAN``, flow/jbr_link/global_route.tcl). It answers the two
gates over 200 that the strict antenna deck found in release 1.0 (run r28). The run was cut off
by a restart of the machine and started again in a new clone at the same commit, which is the run
recorded here (19:40 UTC; the top's global route failed at 21:22).

The partition
-------------

The partition's databases through the clock tree are release 1.0's (``4_cts.odb`` has the same
checksum as r26's, d980760c...). The new step placed 35 diodes::

  [INFO FLW-0916] Placed 35 diodes beside SRAM pins on nets that span more than 150 um.

Global routing ended with no overflow and detailed routing with 0 violations. The partition's
sign-off::

  figures: ... cell_area_um2=4.061e+05 wire_length_um=1.3096e+06 power_mw=77.583 period_ns=7.5
           setup_slack_ns=0.040636 hold_slack_ns=0.015587 timed_endpoints=13806 ...
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The strict antenna deck (``scripts/antenna_strict.py``, 2 threads, on the partition's
``6_final.gds``) then found three gates over 200, all in the south SRAM of lane 1
(``u_deskew1/u_sram_low``), each from Metal2 up::

  Ant.b_Metal2       jbr_link   ratio 223.1    (1283.93,90.875;1283.93,91.86;1284.06,91.86;1284.06,90.875)
  Ant.b_Metal2       jbr_link   ratio 214.5    (1307.9,88.24;1307.9,89.225;1308.03,89.225;1308.03,88.24)
  Ant.b_Metal2       jbr_link   ratio 200.8    (1323.71,107.675;1323.71,108.66;1323.84,108.66;1323.84,107.675)
  ...
  36 markers in 31 rules
  ANTENNA-STRICT FAIL

The SRAM pins within 5 um of those gates in x carry read-address and enable nets of lane 1
(``B_ADDR[2]`` to ``B_ADDR[7]``, ``A_ADDR[0]``, ``A_ADDR[1]``, ``A_MEN``). Each of those nets had
its one diode beside the pin of the north SRAM (``u_sram_high``, first by name), about 190 um
away; which pin leads to which gate was not traced. At Metal2 the deck counts only what Metal2 and
Metal1 join to the gate, and the Metal2 down to the south SRAM's pin met that diode and the
driver only on a higher metal. The SRAM's own view gives each such pin a gate area of 0.20085 um2
and 13.27 um2 of Metal2 inside the macro (``ANTENNAGATEAREA``, ``ANTENNAPARTIALMETALAREA``), so a
ratio of 223.1 means about 31 um2 of the router's Metal1 and Metal2 on the pin, some 158 um of
Metal2 at its minimum width of 0.2 um. Commit 5778426 therefore puts a diode beside every SRAM pin of such a net; run r30
builds it.

The top on these views
----------------------

The top's global route on this partition's views overflowed::

  Metal3          226877         91136           40.17%             1 /  0 /  2
  Metal4          281116         26822            9.54%             0 /  1 / 214
  Metal5          270315         61902           22.90%             1 /  0 /  8
  Total          1162867        269550           23.18%             2 /  1 / 224
  [ERROR GRT-0116] Global routing finished with congestion.

as it did on the partition of run r27 (216 on Metal4, 24 on Metal5). The router ran five rounds
of up to 30 passes and dropped the double-width rule of one clock net of the strip after each of
the first four::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_u_apb_regfile\/g_link\[0\].word_clk\[1\]
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_param_commit\/g_link\[3\].staged_clk_copy2
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_param_commit\/g_link\[2\].active_clk_copy2
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_err_counters\/g_link\[1\].bank_clk_copy4

The same route was run again on the top's ``4_cts.odb`` with congestion allowed (a diagnostic
session outside the flow, runs/r29/diag_grt.tcl, 6 threads, 27.5 minutes, the same report), and
its guides were counted by routing cell of 7.2 um (runs/r29/guides_m4.py). The clock nets above the strip's leaves may use only Metal4 and Metal5,
at twice width and spacing, so every vertical step of theirs takes Metal4. In the strip's
north-east (x 2,300 to 2,600 um, y 2,300 to 2,345 um) up to 16 clock nets have a Metal4 guide in
one routing cell, where the gated trees of the register file, the parameter commit and the error
counters lie; the 2D reports of the passes put the last overflowing cells there and at the west
ends of the channels between the partitions. On the views of run r30 the top's global route ended
with no overflow after 11 passes and no rule dropped, with at most 14 clock nets' Metal4 guides in
a routing cell::

                                 r29 views    r30 views
  routing cells with Metal4 clock guides of 4 nets or more     911     625
  most clock nets with Metal4 guides in one routing cell         16      14

So the top's global route holds or fails by how densely the strip's gated trees come out, which
follows the partition's timing views through the top's repair. This is the weakness that the
README lists since run r27; its place is now known, and it is not fixed.

The run's own checks then tried to build the top again and were stopped. Nothing of this run
reached the main branch but its record.
