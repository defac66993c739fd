b08: make ci in a fresh clone with an empty HOME
================================================

``bash .ci/run`` in a fresh clone of commit 3ecce48 with ``env -i``, an empty HOME, and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, from 12:42 to 13:05 UTC (23 minutes), beside the
start of run r33. No lock folder lay beside the clone, so the sign-off command's lock item is
not applicable there, as it says. Every step passed::

  PASS model-test 18 s
  PASS unit-tx 134 s
  PASS unit-rx 22 s
  PASS latency 5 s
  PASS xcheck 10 s
  PASS reports-bad 3 s
  PASS place-link 285 s
  PASS check-floorplan 2 s
  PASS check-floorplan-bad 2 s
  PASS early-link 14 s
  PASS scan-shift 12 s
  PASS proofs 232 s
  PASS function-top 524 s
  PASS function-link 4 s
  PASS early-top 44 s
  PASS proofs-bad 840 s
  16 passed, 0 failed

``reports-bad`` now holds the three bad antenna reports of the top's antenna step, each failing
with its own message, and the good report, which selects its one gate::

  [ERROR FLW-0939] Antenna report .../tests/cases/antenna/near_unknown_line.rpt: line 16 is not understood: Ratio unknown:    5.00
  [ERROR FLW-0941] Antenna report .../tests/cases/antenna/near_no_limit.rpt holds no cumulative limit.
  [ERROR FLW-0940] Antenna report .../tests/cases/antenna/near_no_ratio.rpt: a limit without its pin or ratio at line 12.
  ANTENNA-NEAR 1: u_reg/CLK

The function lane's sign-off (``--only`` on design, bench, coverage and mutants for the top, design
for the partition) passed each item it ran and ends SIGNOFF PARTIAL, since the other items are
not run in CI.
