r03: first placement of the top
===============================

The top was placed with an early abstract of the partition (r02's size) in a
190 um strip with 20 um channels, die 2,716.80 x 2,331.42 um. It placed, but did not
route and missed timing badly::

  data WNS -2.594 ns, TNS -13.19 ns (20 endpoints, link 3's commit and LEMC/LMFC logic)
  reset and scan-enable trees WNS -6.424 ns, TNS -6,525 ns (4,817 endpoints)
  trial global route overflow 143,116 (Metal2 73.7%, Metal3 69.7%, Metal4 27%, TopMetal1 3.4%)

The strip holds 349,071 um2 of cells in about 515,000 um2, too dense for the 480
signals that leave it, and the trees into four partitions were built from the
strip with no buffers along the corridor. The die's aspect was 1.165, not the 1.3
of the requirements, because the band had been sized for 64 nibbles.

What followed: the band was re-derived for 96 nibbles (r05), giving a 2,999 um die
with room for a 260 um strip at an aspect of 1.3, and the top's floorplan is being
redone with the clock spine, taps and the trees buffered along the corridor.
The early views carried a 16.2 ns clock latency through the partition's
unbuffered clock net, which was set to zero, so the partition's registers were timed
as ideally clocked. No hold or flat timing was run.
