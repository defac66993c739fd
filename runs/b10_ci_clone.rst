b10: make ci in a fresh clone with an empty HOME, on a rebuilt machine
======================================================================

``bash .ci/run`` in a fresh clone of commit bff3558 with ``env -i``, an empty HOME, and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, from 20:47 to 21:12 UTC (26 minutes),
on a machine rebuilt since run r36, beside run r37 (``make signoff`` in another clone). No lock
folder lay beside the clone, so the sign-off command's lock item is not applicable there, as it
says. Every step passed::

  PASS model-test 17 s
  PASS unit-tx 143 s
  PASS unit-rx 28 s
  PASS latency 7 s
  PASS xcheck 14 s
  PASS reports-bad 4 s
  PASS function-top 607 s
  PASS function-link 4 s
  PASS early-top 46 s
  PASS place-link 329 s
  PASS check-floorplan 2 s
  PASS check-floorplan-bad 2 s
  PASS early-link 22 s
  PASS scan-shift 15 s
  PASS proofs 285 s
  PASS proofs-bad 885 s
  16 passed, 0 failed

The function lanes' sign-off runs end SIGNOFF PARTIAL, as they must: CI runs the function items
only (coiba_jbr 4 passed, jbr_link 1 passed, the rest not run), and the lock item is not
applicable without the lock folder.
