r05: jbr_link on the re-derived band
====================================

The band was re-derived from r04's placed area: 343,831 um2 of cells plus 12% for
the tree and repair, with 385,067 um2 of SRAM, at 53% on the routed partition, and
four bands under a 260 um strip in a die 1.3 times as wide as tall. That gave
2,978.88 x 491.40 um and a middle channel of about 180 um.

.. image:: images/r05_jbr_link_placed.png

::

  3_place, slow corner, 10356 endpoints
  data       0.952       0.000         0
  trees     -2.097   -1183.709      1711
  3_6_place_repair_timing, slow corner, 10356 endpoints
  data       0.760       0.000         0
  trees      0.006       0.000         0
  cells 21075, cell area 343831 um2, macro area 385067 um2, utilization 50.6%

Trial global route: no overflow, Metal2 15.2%, Metal3 30.6%, Metal4 0.3%, Metal5 4.0%.
The worst functional paths by unit after repair: deskew SRAM read 0.95 ns,
crossbar select 1.70 ns, link state machine 2.07 ns, 204B lanes 2.72 ns and up.
The floorplan check (scripts/check_floorplan.py) passed every item on this
database and its bad case failed with 11 items. Scan: 2,847 flops in 8 chains of
355 to 356.

Placed timing is within the 5% of the period that the trial netlist needs. Hold,
the clock tree and routing were not run in this record.
