b15 to b17: make ci in fresh clones of the top's new placement and ECO steps
============================================================================

``bash .ci/run`` in a fresh clone of 34db117 with ``env -i``, an empty HOME and only ``PATH`` set
(``.ci/run`` gives ``FLOW_HOME`` and ``PDK_ROOT`` their defaults), from 03:09 to 03:35 UTC (1,587
s), beside run r44's detailed route in another clone. No lock folder lay beside the clone, so the
sign-off command's lock item is not applicable there, as it says. Every step passed::

  PASS model-test 24 s
  PASS unit-tx 158 s
  PASS unit-rx 19 s
  PASS latency 5 s
  PASS xcheck 8 s
  PASS reports-bad 3 s
  PASS place-link 323 s
  PASS check-floorplan 2 s
  PASS check-floorplan-bad 2 s
  PASS early-link 17 s
  PASS scan-shift 11 s
  PASS proofs 311 s
  PASS function-top 643 s
  PASS function-link 3 s
  PASS early-top 53 s
  PASS proofs-bad 920 s
  16 passed, 0 failed

  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 74 s
  PASS  mutants      2 of 2 items passed, 642 s

The top's figures in build/ci/signoff-top/report.json: 99.79% of lines and 98.86% of branches,
mutants 29 of 30 (96.67%) and 20 of 20, the survivor being ``u_link1.u_deskew1.read_valid_q``
as in b12. 34db117 holds the RTL, bench and model of afdf943, which no CI run had taken before.

b16: the same in a fresh clone of 24ad7a2 (the top's ECO with its short repair and the trunk
diodes' stacks, which CI does not run), from 05:54 to 06:22 UTC (1,660 s), beside r44's ECO in
another clone. Every step passed again (16 passed, 0 failed), with the same figures for the top:
99.79% of lines, 98.86% of branches, mutants 29 of 30 and 20 of 20. The commits after 24ad7a2
change the top's ECO stage, which CI does not run, the antenna guard and its bad cases in ``make
reports-bad`` (a3774d5), and documents.

b17: the same in a fresh clone of cd82469, from 08:07 to 08:32 UTC (1,499 s), beside r44's ECO
in another clone: 16 passed, 0 failed, with ``reports-bad`` holding the antenna guard's new bad
case.
