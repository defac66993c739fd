b01: the top bench under signoff
================================

``signoff run signoff/coiba_jbr.toml --only lock,design,bench`` on commit ab2f2c7::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        14 of 14 items passed, 348 s
  figures: bench_payload_bits_per_cycle=128

Most of the 348 s is the Verilator build; the ten runs take about 10 s together.
Before this, every run failed on one check: after each link reset the 204B lanes
sent two D0.0 words before the first /K/, because txb_lane's R5 and R6 registers
reset to a zero data octet. They now reset to K28.5 (commit ab2f2c7).
