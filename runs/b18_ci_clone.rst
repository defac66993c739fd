b18: make ci in a fresh clone of the top's last ECO stage
=========================================================

``bash .ci/run`` in a fresh clone of fcefd2f with ``env -i``, an empty HOME and only ``PATH`` set
(``.ci/run`` gives ``FLOW_HOME`` and ``PDK_ROOT`` their defaults), from 14:32 to 14:57 UTC (about
1,520 s), beside run r45's top sign-off, own checks and hand-off in the main checkout. No lock
folder lay beside the clone, so the sign-off command's lock item is not applicable there, as it
says. Every step passed::

  PASS model-test 19 s
  PASS unit-tx 145 s
  PASS unit-rx 23 s
  PASS latency 7 s
  PASS xcheck 11 s
  PASS reports-bad 5 s
  PASS place-link 299 s
  PASS check-floorplan 3 s
  PASS check-floorplan-bad 2 s
  PASS early-link 18 s
  PASS scan-shift 14 s
  PASS proofs 261 s
  PASS function-top 605 s
  PASS function-link 4 s
  PASS early-top 50 s
  PASS proofs-bad 920 s
  16 passed, 0 failed

CI does not run the top's ECO stages, so the new stage of fcefd2f is not exercised by it; run r45
ran it.
