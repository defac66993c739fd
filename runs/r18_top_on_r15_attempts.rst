r18: the top on the signed-off partition, three global routes that did not finish
=================================================================================

The top was rebuilt in build/flow_top from its synthesized netlist on a copy of the views of
layout r15 (``make views-top TOP_VIEWS=build/flow_top/link_views``, 8 threads), with the flow of
run r16 merged at 8428f71. Floorplan, placement and the clock trees ran through. The strip's
balance put 1,101 delay cells on link_clk and 1,178 on apb_clk, and held the strip at a mean of
2.594 and 1.095 ns against the partitions' 2.557 and 1.188 ns at slow and fast after two delay
cells at each tap::

  [INFO FLW-0941] link_clk: leaves from 2.457 to 2.629 ns at slow, 1.053 to 1.124 ns at fast, 1101 delay cells in all.
  [INFO FLW-0939] 2 delay cells at each tap: link_clk mean arrival of the strip 2.594 and 1.095 ns,
    of the partitions 2.557 and 1.188 ns at slow and fast (1.305 and 0.642 ns inside).

Global routing then did not end clean. In r16, on the partition build of cb9ddb7 with the same
abstract, the router dropped the double-width rule on the spine and a dozen trunks after its
30 passes and ended with no overflow. Here it dropped the rule on 21 nets and still ended with
251 overflows, 233 of them on Metal4, while Metal4 as a whole was 11% used::

  Metal3          226877         92521           40.78%             1 /  0 /  1
  Metal4          242793         26983           11.11%             0 /  2 / 233
  Metal5          270315         59365           21.96%             2 /  1 / 17
  Total          1138293        270437           23.76%             3 /  3 / 251
  [ERROR GRT-0116] Global routing finished with congestion.

The two abstracts have the same obstructions, so the difference lies in the strip's own trees.
The router narrows the corridor's Metal4 under the partitions' Metal5 obstruction (r16), and
the spine and trunks at double width need that Metal4.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 1 (8428f71)
     - the flow of r16
     - 251 overflows after 21 rules dropped, GRT-0116, 21 minutes
   * - 2 (e32d6c0, 1ae417f)
     - overflow allowed through to the detailed router, Metal4 reserve 15% to 5%
     - each dropped rule then took all 30 passes (7 minutes a rule), stopped after 7 rules
       and 43 minutes
   * - 3 (8b9b545, Metal4 reserve 15%)
     - overflow allowed in the first route and in the incremental routes after repair
     - 251 overflows allowed, repair ran, then antenna repair's own reroute left no global
       routes and ``estimate_parasitics -global_routing`` stopped with EST-0005

The three changes were reverted (8ada9f7, eb87ef4, b401b79), so the committed top flow is that of
r16. The top therefore has no layout on the signed-off partition, no full sign-off run and no row
in runs/signoff.csv (signoff/pending, top-on-r15 and coiba_jbr:record). What limits it is the
global router's capacity in the corridor under the partitions' Metal5 obstruction, against
double-width trunks there. The next attempt should take the spine's and the trunks' Metal4
demand out of the corridor's narrowed cells (the spine on Metal5 over the corridor, or a
corridor guide with the obstruction cut back by the partition's abstract), rather than more
router passes.
