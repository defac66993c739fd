b19: make ci in a fresh clone of run r46's record
=================================================

``bash .ci/run`` in a fresh clone of 71027d5 with ``env -i``, an empty HOME and only ``PATH`` set
(``.ci/run`` gives ``FLOW_HOME`` and ``PDK_ROOT`` their defaults), from 20:41 to 21:07 UTC (about
1,560 s), with nothing else running. No lock folder lay beside the clone, so the sign-off
command's lock item is not applicable there, as it says. Every step passed::

  PASS model-test 25 s
  PASS unit-tx 179 s
  PASS unit-rx 24 s
  PASS latency 6 s
  PASS xcheck 12 s
  PASS reports-bad 7 s
  PASS place-link 360 s
  PASS check-floorplan 2 s
  PASS check-floorplan-bad 3 s
  PASS early-link 19 s
  PASS scan-shift 16 s
  PASS proofs 291 s
  PASS function-top 595 s
  PASS function-link 3 s
  PASS early-top 42 s
  PASS proofs-bad 865 s
  16 passed, 0 failed
