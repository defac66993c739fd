r09: the strip's clock tree rebalanced, global route of the top
===============================================================

Starting from r07 (commit e847777 holds the scripts). Read per register at slow,
r07's strip tree spread 2.32 to 3.07 ns; r07 quoted 0.94 to 3.07 ns from a report
with both corners loaded, which mixed the fast minimum with the slow maximum. Two
causes showed in the arrivals. The error counters' bank gates each clock about 265
registers spread over some 2,500 um of strip, and their branches arrived 0.15 to
0.4 ns after the commit groups. The spine is one net, so the four partition taps
arrived at 0.48, 0.72, 0.96 and 1.04 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register spread at slow (ns)
     - Strip mean / partitions' mean (ns)
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - r07
     - 2.32 to 3.07 (0.75)
     - 2.61 / 2.53
     - +0.224
     - -0.222, 89 endpoints
   * - wide gates copied per group
     - 2.10 to 2.77 (0.67)
     - 2.42 / 2.53
     - -0.104
     - -0.325, 223 endpoints
   * - copies, taps evened out, branch and root delay (kept)
     - 2.57 to 3.33 (0.76)
     - 2.87 / 2.78
     - +0.088
     - -0.109, 22 endpoints

The taps now arrive within 1.019 to 1.077 ns. The groups in the middle of the strip
are still late, because splitting by equal register count made them about 1,000 um
wide; splitting by equal span is the next step and was not run. Of the 22 hold misses,
15 are rxc inputs of the partitions' lane 1 (worst -0.109 ns), where the partition's
view asks for 0.59 ns of hold at fast while the same pins have 2.60 ns of setup at
slow, so the margin belongs inside the partition; 6 are apb_prdata outputs and one is
apb_pready, from an unbalanced apb_clk tree. All figures use placement parasitics.

.. image:: images/r09_coiba_jbr_cts.png

Global route had no overflow after up to 22 extra iterations (Metal2 21.0%, Metal3
33.8%, Metal4 5.3%, Metal5 13.7%, TopMetal1 26.9%), 2,070,799 um on 20,465 nets, and
antenna repair went from 89 to 0 violations with 39 diodes beside the 388 placed at the
partition pins. The repair hook after global routing then stopped with EST-0104
(inconsistent parasitics state), so no global-route database was saved, and detailed
routing, fill and GDS of the top were not run.
