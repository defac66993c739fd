b09: make ci in a fresh clone with an empty HOME, after run r34
===============================================================

``bash .ci/run`` in a fresh clone of commit 4cc3482 with ``env -i``, an empty HOME, and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, from 15:40 to 16:08 UTC (28 minutes),
beside the release-bar runs of r34 and, from 16:06, run r35. The commit holds the top's fixed
antenna step (e176d19) and its new bad case. No lock folder lay beside the clone, so the sign-off
command's lock item is not applicable there, as it says. Every step passed::

  PASS model-test 24 s
  PASS unit-tx 171 s
  PASS unit-rx 28 s
  PASS latency 6 s
  PASS xcheck 11 s
  PASS reports-bad 5 s
  PASS place-link 385 s
  PASS check-floorplan 2 s
  PASS check-floorplan-bad 2 s
  PASS early-link 23 s
  PASS scan-shift 16 s
  PASS proofs 309 s
  PASS function-top 664 s
  PASS function-link 4 s
  PASS early-top 56 s
  PASS proofs-bad 923 s
  16 passed, 0 failed

``reports-bad`` now also holds the antenna step's check after its route: a report after the
route that still holds the gate that got a diode stops it with FLW-0947, and one where the gate is
below the share passes (``ANTENNA-LEFT 0``).
