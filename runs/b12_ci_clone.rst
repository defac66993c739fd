b12: make ci in fresh clones of the mended RTL, failing once on the bench's run count
=====================================================================================

``bash .ci/run`` in a fresh clone with ``env -i``, an empty HOME and only ``PATH`` set (``.ci/run``
gives ``FLOW_HOME`` and ``PDK_ROOT`` their defaults). It ran twice, beside run r43's builds in
another clone. No lock folder lay beside either clone, so the sign-off command's lock item is not
applicable there, as it says.

At 9a76e40, from 22:57 to 23:22 UTC (25 minutes), 14 passed and 2 failed::

  FAIL function-top 581 s
  FAIL function-link 3 s

  FAIL  design       13 of 14 items passed, 2 s
          fail bench/runs: 14 runs (at most 12)

The commit before it, 91a543f, had added two bench runs (``frame_end_replacement`` and
``snapshot_phase``), and the sign-off command allows a bench twelve runs at most. The benches,
coverage and mutants themselves passed in that run (top: bench 18 of 18, mutants 29 of 30 and 20
of 20). The run before the commit, ``signoff run --only bench``, had not included the design
check, so the limit was first met here. Commit d9f3fd2 brings the bench back to twelve runs
(README, What is closed and what is open).

At d9f3fd2, from 23:37 to 00:02 UTC (25 minutes), every step passed::

  PASS model-test 16 s
  PASS unit-tx 153 s
  PASS unit-rx 25 s
  PASS latency 5 s
  PASS xcheck 9 s
  PASS reports-bad 3 s
  PASS function-top 581 s
  PASS function-link 3 s
  PASS early-top 38 s
  PASS place-link 317 s
  PASS check-floorplan 2 s
  PASS check-floorplan-bad 1 s
  PASS early-link 17 s
  PASS scan-shift 11 s
  PASS proofs 263 s
  PASS proofs-bad 889 s
  16 passed, 0 failed

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 73 s
  PASS  coverage     3 of 3 items passed, 78 s
  PASS  mutants      2 of 2 items passed, 580 s

At dd6199a, after the unit benches' shared tasks (2dfabab), from 01:41 to 02:04 UTC (23 minutes),
every step passed again: 16 passed, 0 failed. The commits after dd6199a change only run records.
