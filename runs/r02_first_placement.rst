r02: first placement of jbr_link
================================

The first real netlist (64 nibbles) was placed on a band of 2,696.64 x 517.86 um
with the SRAM block, corridor and pins by script (make place-link). Data paths
met timing at once, but every failing endpoint started at link_rst_n, scan_en or
scan_mode::

  3_place, slow corner
  paths     wns_ns      tns_ns   failing
  data       0.953       0.000         0
  trees     -1.230    -517.900      1156

These pins fan out to every flop and every scan enable, and placement leaves them as
chains of buf_1. They are never registered in the partition (review finding 3), so
they must reach their loads within the 4.0 ns that the SDC gives them. We added
ORFS's post-place timing repair (3_6) to place-link, which buffered the trees::

  3_6_place_repair_timing, slow corner
  data       0.629       0.000         0
  trees     -0.032      -0.282        16

Utilization was 50.6% placed, with no overflow in the trial global route (Metal2 14%,
Metal3 27%). Scan gave 2,658 flops in 8 chains of 332 to 333. Hold was not run.
