r04: jbr_link at 96 nibbles, r02's band
=======================================

With WINDOW_NIBBLES at 96 and txb_lane resetting to /K/, the partition placed on
r02's band and met timing after the post-place repair::

  3_6_place_repair_timing, slow corner, 10356 endpoints
  data       0.648       0.000         0
  trees      0.018       0.000         0
  u_xbar     0.648  scan_in[3] -> u_xbar/history0[119]/SCD
  cells 20984, cell area 342379 um2, macro area 385067 um2, utilization 52.9%

The crossbar's worst functional path kept 1.12 ns (its select fanout is 155 at this
size). The placed utilization of 52.9% leaves no room for the tree and repair
before the routed 53% within two points, so the band was re-derived (r05).
