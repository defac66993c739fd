r06: jbr_link routed to GDS
===========================

The partition went from r05's placement through the clock tree, repair at slow and
fast, global and detailed routing, antenna repair, fill and GDS, and its hand-off
views were written (commit 32be9cb; make views-link, 8 threads).

.. image:: images/r06_jbr_link_routed.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at slow (ns)
     - Hold WNS / TNS at fast (ns)
   * - after the tree and its repair
     - -0.094 / -0.770
     - -0.037 / -0.043
   * - global route
     - -0.015 / -0.041
     - +0.046 / 0
   * - routed, extracted
     - +0.022 / 0
     - -0.050 / -0.088

Hold at slow is +0.178 ns and setup at fast +1.315 ns. Global route had no overflow
(22% usage); detailed routing ended with 0 DRC markers, and 2 antenna violations were
mended with diodes, leaving 0. From the flow's final report at slow::

  registers 2847: insertion 2.011 to 2.403 ns, mean 2.191 ns, skew 0.391 ns
  u_deskew1/u_sram_low/u_macro/B_CLK   2.140   own regs 2.189   -0.049
  cells 22340, cell area 379044 um2, SRAM area 385067 um2, utilization 53.1%
  delay cells 719, on the paths to 184 of 208 registered SRAM inputs

At fast the registers' insertion is 0.928 to 1.119 ns (skew 0.191 ns). The SRAM read
path keeps +0.80 ns at slow.

What went wrong on the way. The stock tree builder's obstruction mode moved every
branch buffer of the west half to about x = 1,750 um, up to 1,000 um from its leaves,
for 0.98 ns of skew; without it the skew was 0.47 ns. The builder also gave crossbar
leaves branch buffers up to 1,100 um away, which made those clocks early at slow and
late at fast and left the north-pin registers no room between hold and setup. The
post-tree hook now moves each branch buffer to the middle of its leaves and re-parents
far leaves. In the first routed pass the SRAM clock pins hung straight on branch nets,
which the router then treated as leaf nets and routed on Metal2 and Metal3 for up to
1,042 um, against the trunk rule (the trunk report counted 73 nets in breach on that
pass). Each SRAM clock pin now has a leaf buffer of its own under the branch buffer
that drives its registers' leaf buffers, so the unshared path is still one stage. The
fanout limit of 8 puts only 10 to 17 of each pin's 32 to 41 registers under the same
branch. On the final pass the flow's first trunk check, which allowed 10 um of lower
layers at each pin, passed. The project's check (scripts/trunk_report.py, which allows
2 um at a pin and counts every net that drives a clock buffer as a trunk) does not::

  184 trunk nets, 370 leaf nets, 72 trunk nets in violation
  clknet_5_14_1_link_clk  buffer 2  clock_trunk  Metal3 17.1 Metal4 161.2 Metal5 645.1  VIOLATION 17.1 um on Metal3

The runs below Metal4 are 2 to 18 um long, where the router climbs from a buffer pin
to the trunk layers away from the pin, and 3 nets drive leaf buffers and one register
directly, so the tree hook took them for leaves and left them on the default rule.
Both stand in signoff/pending; the flow now uses the project's check only.

Open. The 4 hold misses at fast exist in the merged flow mode only
(scan_in[1] to offset_q[7]/SCD at -0.05 ns, scan_en to three north registers at
-0.01 ns); the func mode holds scan_en by case analysis and the shift mode gives
scan_in 0.3 ns more, and signoff had not yet judged either. The extraction uses the
platform's RC rules; the kit's own pattern rules give about 2.7 times the coupling
capacitance on Metal3 and -2.76 ns of setup, and we have not settled which is right.
DRC, LVS, IR drop and the stricter antenna deck were not run in this record.
