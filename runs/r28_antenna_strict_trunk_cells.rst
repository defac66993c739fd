r28: strict antenna deck on release 1.0, and a trunk-rule trial with finer routing cells
=========================================================================================

Two things were run on the databases and GDS of release 1.0 (run r26, built at 4077c8c; the
partition's and the top's final layouts are the same at 0463387, run r27). Neither changed the
main flow: the antenna finding led to the partition change rebuilt in r29, and the trunk trial
was not merged.

Strict antenna deck
-------------------

The closing notes of the sign-off command say that its checks do not see antenna ratios on nets
that reach a driver only through a higher metal, and that the kit's antenna deck passes most of
them, since it counts the driver's diffusion as protection. They give three edits to a copy of
the kit's deck after which only a diode on the net protects a gate. That copy was run with
klayout on both GDS files of release 1.0 (``build/handoff/gds``), three threads each: 298 s for
the partition and 732 s for the top. The project's check ``make antenna-strict``
(``scripts/antenna_strict.py``, commit b737b7e) now writes the same copy at run time and judges
its report; it was written after this run and read this run's reports (``--report``).

Both runs found the same two gates, inside the partition, and nothing else; the top's own wires
into the partitions add no marker::

  Ant.b_Metal2       jbr_link   ratio 228.8    (1307.9,92.9;1307.9,93.46;1308.03,93.46;1308.03,92.9)
  Ant.b_Metal4       jbr_link   ratio 219.6    (601.82,92.9;601.82,93.46;601.95,93.46;601.95,92.9)
  ...
  20 markers in 31 rules
  ANTENNA-STRICT FAIL

Each gate has two polygons and is listed once for each metal from the first one at which its
cumulative ratio passes 200 (Metal2 for the first, Metal4 for the second) up to TopMetal2. The
limit is 200. Both gates lie inside the south SRAMs of the two lanes (``u_deskew0/u_sram_low``
and ``u_deskew1/u_sram_low``, 46 um below their pin edge at y = 140.49 um), under the pins
``B_ADDR[4]`` and ``B_ADDR[5]`` (x = 598.3 and 599.3 um in lane 0, 1,304.4 and 1,305.4 um in lane
1). Which of the two pins was not traced. Those are read-address nets of 199 to 401 um that run
from the middle channel to both SRAMs of a lane; at the first gate the Metal2 alone gives a
ratio of 227.8, a long Metal2 wire joined to its driver only higher up. The flow's
``check_antennas`` found no violation on the routed partition, and the kit's deck as installed
passes both.

Of the 1,202 nets into the partition's SRAM inputs, 35 have pins that span more than 150 um
(width plus height of their box) and 21 more than 200 um; one of the 35 had an antenna diode
from the flow's repair. Run r29 puts a diode beside an SRAM pin of each of the 35.

Finer routing cells for the detailed router (trunk rule)
--------------------------------------------------------

The trunk rule fails at both levels (r26: 22 of 122 partition nets, 740 of 1,582 top
``link_clk`` nets and 63 of 157 ``apb_clk`` nets). On the top's routed database, the guides of
``link_clk_leaf_delay105`` (two delay cells 7 um apart) kept Metal1 to Metal3 only over each pin
plus 1.2 um, yet the detailed router ran 7.4 um of Metal3 from one pin to the other across the
gap::

  guide Metal3 607.15 2260.68 610.115 2264.81
  guide Metal3 614.475 2261.15 617.26 2263.93
  seg Metal3 608.54 2262.86 615.94 2263.06

Both pins lie in neighbouring routing cells of 7.2 um, and the router widens each guide to whole
cells. The trial split every routing cell before detailed routing (``odb`` grid patterns, in
the step before detailed routing of each level), so that a cut-down guide stays near its pin
and other guides, whole cells of the old grid, stay as they were. It ran in a scratch clone on
r26's databases: the partition's detailed route from r26's global route on 6 threads, and the
top's ECO stage, which routes every signal net again, on 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - cells of 2.4 um
     - cells of 3.6 um
   * - Partition: trunk nets in violation
     - 22 of 122
     - 47 of 122
     - -
   * - Partition: detailed route, violations, time
     - 0, 12 min 47 s
     - 0, 5 min 46 s
     - -
   * - Top: ``link_clk`` and ``apb_clk`` trunk nets in violation
     - 740 and 63
     - stopped (DRT-0406)
     - 815 and 74
   * - Top: ECO route, violations
     - 0 after 11 passes
     - -
     - 2 TopMetal1 shorts left after the last pass

At 2.4 um the top's router stopped at once::

  [ERROR DRT-0406] No vertical tracks found in (4.8, 7.199) for layer TopMetal1

since the top's TopMetal1 tracks stand 3.28 um apart (``tracks.tcl``). At both sizes the count
rose. The router also runs Metal3 where no Metal3 guide is at all: the partition's
``clknet_5_7_0_link_clk`` got Metal3 pieces at x = 1,919.4 and 2,063.9 um, where the net has
only Metal4 and Metal5 guides. Finer cells keep the guides tighter but do not keep the router on
them, so this fourth attempt at the trunk rule (after r12's guide replacement, r15's trunk cells
clear of the via columns and r19's spreading of the chain cells) is not taken up. The rule
stays open at both levels with r26's counts.
