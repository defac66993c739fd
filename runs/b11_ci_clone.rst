b11: make ci in a fresh clone of release 1.4's flow, with an empty HOME
=======================================================================

``bash .ci/run`` in a fresh clone of commit 3d89051 with ``env -i``, an empty HOME, and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, from 06:21 to 06:48 UTC (27 minutes),
beside the end of run r42 (``make signoff`` and ``make handoff`` in another clone). No lock folder
lay beside the clone, so the sign-off command's lock item is not applicable there, as it says.
Every step passed::

  PASS model-test 16 s
  PASS unit-tx 163 s
  PASS unit-rx 27 s
  PASS latency 6 s
  PASS xcheck 11 s
  PASS reports-bad 3 s
  PASS place-link 348 s
  PASS check-floorplan 1 s
  PASS check-floorplan-bad 2 s
  PASS early-link 18 s
  PASS scan-shift 15 s
  PASS proofs 311 s
  PASS function-top 635 s
  PASS function-link 3 s
  PASS early-top 50 s
  PASS proofs-bad 911 s
  16 passed, 0 failed

The function lanes' sign-off runs end SIGNOFF PARTIAL, as they must: CI runs the function items
only (coiba_jbr 4 passed, jbr_link 1 passed, the rest not run).

The same, in a fresh clone of 8687a01 (the shared wire walk and clock-input lookup, record r42),
from 07:07 to 07:33 UTC: 16 passed, 0 failed.
