b04: make ci in a fresh clone
=============================

``bash .ci/run`` in a fresh clone of commit ec45b78, with an empty HOME and the shared
lock beside it, ran every CI step. All passed but one::

  PASS place-link 807 s, check-floorplan, check-floorplan-bad, early-link 35 s, scan-shift 31 s
  PASS model-test, unit 324 s, latency, xcheck, reports-bad, function-link, early-top 89 s
  FAIL function-top 1543 s
       PASS  bench        15 of 15 items passed, 472 s
       FAIL  mutants      2 of 3 items passed
             fail pending/*: nothing fails under the pending row coiba_jbr:mutants: remove the row

After the select table was re-indexed (r08) the draw of mutants changed, and the
eleven-run bench now catches 28 of 30 in the all draw and 20 of 20 in control, so the
pending row was removed. Two survive: read_valid_q in deskew_buffer without its reset,
and the K x F check of a commit in apb_regfile forced true, which no run exercises with a
K x F that is not a multiple of 4 or below 20; the second wants a refused commit of
such a set in the bench. The run took 26 minutes with the function and flow lanes side
by side on a loaded machine.
