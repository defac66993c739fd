r07: the top re-floorplanned, placed and clock-tree built
=========================================================

After r03 the top was redone from the partition's abstract (commit 1a40489): a die
of 2,999.04 x 2,305.80 um (aspect 1.30), a strip of 260.82 um (69 rows), channels of
five rows (18.90 um), the corridor spine with one tap per partition, TopMetal2 pairs
down the channels and TopMetal1 ties joining the strip and channels.

.. image:: images/r07_coiba_jbr_cts.png

The overflow fell in three steps. With the new floorplan but the abstract as
delivered, the trial global route still had 29,687 overflows, none of them on
TopMetal1 because TopMetal1 was never used. The global router blocks a macro's whole
area on the layer above its highest obstruction, so the abstract's full-area Metal5
obstruction closed TopMetal1 over the partitions; removing that layer from a copy of
the DEF raised TopMetal1 capacity from 39,388 to 187,120. The top now reads its own
copy of the abstract without the Metal5 obstruction and draws a Metal5 routing
obstruction of its own over each partition, which left 68 overflows in one column over
u_link0. On the routed partition views there was none:

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Metal2
     - Metal3
     - Metal4
     - TopMetal1
   * - r03 (190 um strip)
     - 143,116
     - 84,353
     - 23,032
     - 35,371
     - 9
   * - new floorplan, abstract as delivered
     - 29,687
     - 13,888
     - 709
     - 14,963
     - 0
   * - top's own Metal5 obstruction, routed views
     - 0
     - 0 (16.6%)
     - 0 (29.3%)
     - 0 (3.3%)
     - 0 (26.8%)

Timing at slow with ideal clocks on the routed views: func WNS +0.336 ns, shift
+1.226 ns, both with TNS 0. The strip was 42.2% full after placement and 48.4% after
the tree and repair. After the strip's tree and a repair in func mode: setup +0.224 ns
at slow, hold -0.222 ns at fast on 89 endpoints (82 of them rxc ports straight into
the partitions' west pins, which the top leaves unbuffered), with parasitics estimated
from placement.

Open. The strip's tree is not balanced: link_clk arrives from 0.94 to 3.07 ns at the
strip's registers, because the tree builder with a list of nets does not balance the
gated branches against each other and the gated register groups spread over the whole
strip. In the flow's merged mode, scan_en and scan_mode carry the functional 4.1 ns
input delay and miss by up to 4.1 ns on their way to u_link3; they pass in the func
and shift modes. No detailed routing of the top was run.
