r11: jbr_link rebuilt with the block aligners
=============================================

The partition was rebuilt from synthesis to GDS and views after the second review's RTL
changes (commit 61f4c00 for the flow, RTL at eb5b203; ``make views-link``, placement on 4
threads and the later stages on 8, 50 minutes). The aligners bring the synthesized partition
from 15,544 to 18,118 cells and the logic area from 258,460 to 287,628 um2. At r06's ratio of
routed to synthesized logic area (1.47) that would have been 56% of the old band, so the band
grew in both directions to 3,046.56 x 506.52 um, keeping the die near 1.3 times as wide as tall.

.. image:: images/r11_jbr_link_routed.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at slow (ns)
     - Hold WNS / TNS at fast (ns)
     - Utilization
   * - placed and repaired
     - +0.505 / 0
     -
     - 50.5%
   * - after the tree, before the post-tree repair's last rounds
     - -0.122 / -3.281
     - -0.054 / -0.096
     - 52.9%
   * - global route
     - +0.003 / 0
     - +0.001 / 0
     - 53.2%
   * - routed, extracted (views' extraction)
     - +0.077 / 0
     - -0.116 / -0.768
     - 53.2%

Detailed routing ended with 0 violations, and 3 antenna violations were mended, leaving 0.
The registers' insertion is 2.133 to 2.413 ns at slow (skew 0.280 ns) and 0.978 to 1.179 ns at
fast (skew 0.202 ns). From the project's own checks on ``6_final.odb``::

  utilization 53.16% (target 53% within 2 points)        UTILIZATION PASS
  184 trunk nets, 394 leaf nets, 33 trunk nets in violation   TRUNK FAIL
  PASS chain balance: lengths 377 to 378

The flow's repair now keeps 0.12 ns of hold margin and aims 30% below the slew limit, because
a trial rebuild of the old netlist lost 0.07 to 0.09 ns of removal and reached 1.19 ns of slew
at sign-off, whose extraction gives 1.12 times the flow's capacitance at slow. The hold margin
held at global route but not after detailed routing (-0.116 ns at fast), which is left to the
ECO stage (r13). The trunk misses fell from 72 (r06) to 33 with the new classification and
the guides cut to the pins; the rest are Metal2 and Metal3 runs between nearby buffer pins
and runs that the router laid outside the guides.
