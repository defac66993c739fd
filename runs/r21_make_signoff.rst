r21: make signoff from a clean checkout
=======================================

``make signoff`` (flow/signoff.mk, flow/signoff_all.sh) was run in fresh clones of the repository,
with an empty build folder and the installed tools only. It builds both levels from the committed
files, runs ``signoff run --record`` on each level, the partition's in the background once the
partition is built and the top's once the top is built and the partition's has ended, and the
project's own checks one after another.

Run 1, commit cf1c519
---------------------

Stopped 39 minutes in, after the step ``top-link-views`` had failed::

  PASS synth-link 31 s
  PASS synth-top 23 s
  PASS views-link 2409 s
  FAIL top-link-views 1 s
  FAIL views-top 19 s
  PASS latency 17 s
  PASS xcheck 30 s
  PASS xcheck-netlist 55 s
  PASS scan-shift-link 33 s
  FAIL scan-shift-top 2 s
  PASS utilization-link 5 s
  FAIL check-trunk-link 6 s
  FAIL trunk-report-top 2 s
  FAIL clock-report-top 2 s
  FAIL flat-timing 2 s
  PASS checks-top-bad 7 s

In a clean checkout build/flow_top did not yet exist when the partition's views were copied into
it (``cp: cannot create directory``), so every top step failed after it. Commit 4e9ab3c makes the
folder first. The partition's sign-off, then running in the background, was stopped with the run.

The partition came out different from layout r15, although it was built from the same RTL and
flow settings at the same thread counts (4 for placement, 6 after it, the default since cf1c519):
its placement database was identical to r15's (same checksum of ``3_place.odb``), but the clock
tree builder gave some leaf buffers one load more or less (``4_clock_trunk.rpt``), and from there
on the layouts differ. Its trunk report counts 21 of 122 nets with lower runs (r15: 18), its
utilization is 52.12% (r15: 52.11%), and its scan chains shift (8 chains, 2,894 flops). A clean
rebuild therefore does not repeat the signed-off partition exactly; layout r15 stays the one that
is signed off (r17), and the top of r19 is built on it.

Run 2, commit 4e9ab3c
---------------------

Started in a fresh clone with an empty build folder::

  PASS synth-link 35 s
  PASS synth-top 29 s
  PASS views-link 2608 s
  PASS top-link-views 1 s
  FAIL signoff-link 2515 s

The partition again came out unlike layout r15, and its sign-off failed on one item::

  FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_deskew0/u_sram_low/u_macro/B_DOUT[20] 66.93 fF (at most 64)
  figures: ... power_mw=77.652 period_ns=7.5 setup_slack_ns=0.068136 hold_slack_ns=0.004179 ...
  SIGNOFF FAIL jbr_link (not signed off): 27 passed; failed: electrical

Layout r15 met that limit; why the rebuild's net at B_DOUT[20] carries more was not looked into
in this session.

The top was built on this partition in the same run, with the flow of commit 4e9ab3c, which has
no ECO stage yet. Its global route ended clean in 2 minutes with no rule dropped (on layout r15's
views it took 26.5 minutes and six dropped rules), but detailed routing did not converge: 8
violations left after its 64 passes, 17 after the first antenna round's reroute, and 20 after the
64 passes of the second, which ended with no antenna violation. GDS (GDS check pass) and views
followed::

  PASS views-top 15448 s
  PASS latency 19 s

The top's sign-off had just started, beside the own checks, when the run was stopped by hand,
about 4 hours 45 minutes in, since the session was near its end; neither the top's sign-off nor
the own checks after ``latency`` ran. make signoff from a clean checkout has therefore not ended;
a top with 20 routing violations left would not have passed its DRC and routing checks.
