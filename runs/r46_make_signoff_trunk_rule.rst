r46: make signoff from a clean checkout with the clock nets' rule kept after the top's ECO, and a trunk round at both levels
============================================================================================================================

``make signoff`` in a fresh clone of commit 84e5768 with an empty build folder, from 18:30 to
20:28 UTC (1 hour 58 minutes), on 15 cores that it shared with the trial of open_fix.tcl below
for its first 20 minutes. The stages and thread counts are the committed ones; nothing was set by
hand. The clone lies outside the project's working folder, where the command finds no reference
copy of the locked limits, so its ``lock`` check is not applicable in this run; the same command
with ``--only lock`` on the same configurations in the working checkout at 84e5768 passed at
both levels (2 of 2 items each).

make signoff at 84e5768
-----------------------

::

  PASS synth-link 20 s
  PASS synth-top 14 s
  PASS views-link 1274 s
  PASS top-link-views 1 s
  PASS signoff-link 814 s
  PASS views-top 4342 s
  PASS latency 6 s
  PASS xcheck 11 s
  PASS xcheck-netlist 20 s
  PASS scan-shift-link 17 s
  PASS scan-shift-top 117 s
  PASS utilization-link 2 s
  FAIL check-trunk-link 3 s
  FAIL trunk-report-top 3 s
  PASS check-trunk-guard 4 s
  PASS clock-report-top 129 s
  PASS flat-timing 114 s
  FAIL signoff-top 1089 s
  PASS antenna-strict 1011 s
  PASS checks-top-bad 3 s
  PASS reports-bad 7 s
  18 passed, 3 failed

The three fails are the items listed before this run: the trunk rule itself (check-trunk-link and
trunk-report-top fail on any trunk net in violation) and the top's port buffers, which leave the
top SIGNOFF OPEN and so fail the step, whose bar is SIGNOFF PASS.

Sign-off
--------

``signoff run signoff/jbr_link.toml -j 8 --record``::

  figures: ... power_mw=77.657 period_ns=7.5 setup_slack_ns=0.002094 hold_slack_ns=0.026297 timed_endpoints=13826 exceptions=4 excepted_endpoints=16
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

IR drop 0.145%, port skew 0.178 ns, coverage 100% and 100%, mutants 30 of 30 and 18 of 20.

``signoff run signoff/coiba_jbr.toml -j 8 --record``::

  OPEN  electrical   18 of 19 items passed, 58 s
          fail port_buffers: 1168 ports meet logic with no buffer or pad between: ... [open: ...]
  figures: ... cell_area_um2=4.3914e+05 wire_length_um=1.7534e+06 power_mw=324.11 period_ns=7.5 setup_slack_ns=0.53559 hold_slack_ns=0.041099 timed_endpoints=18862 exceptions=10 excepted_endpoints=1276 max_delays_ns=7.5
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

The one open item is the port buffers' pending row, listed since release 1.0. DRC and LVS pass,
IR drop 0.223%, clock skew 0.301 ns and port skew 0.180 ns as the command reads them, coverage
99.79% and 98.86%, mutants 29 of 30 and 20 of 20; the levels check against this run's partition
passes. runs/signoff.csv holds both levels' figures of this run.

The layouts
-----------

The partition's route ended with no marker, and its trunk round took the trunk nets with
lower-layer runs from 22 to 15::

  [INFO FLW-1010] 22 trunk nets have wire below Metal4 away from their pins.
  [INFO FLW-1011] 15 trunk nets have wire below Metal4 away from their pins after the round.

The top's base route ended with no marker (its trunk report: 297 of 1,621 ``link_clk`` and 28 of
139 ``apb_clk`` trunk nets in violation, none narrow; its tree has 1,621 ``link_clk`` trunk nets
where r45's had 1,368, on the partition views of this run). The ECO's route ended with no marker and its antenna step with no gate above
nine tenths of the limit. The short repair (short_fix.tcl), with no marker to repair, routed the
1,764 nets with the rule again with the rule in force, and its trunk round took the nets with
lower-layer runs from 328 to 236 (in 20 minutes for the stage)::

  [INFO FLW-0929] 1764 nets with a non-default rule are routed again with it.
  [INFO FLW-0918] 0 routing markers left after the short repair.
  [INFO FLW-1010] 328 trunk nets have wire below Metal4 away from their pins.
  [INFO FLW-1011] 236 trunk nets have wire below Metal4 away from their pins after the round.

The last stage (open_fix.tcl) found no setup path below its +0.05 ns margin and no open net on
the extraction, so it routed nothing::

  [INFO FLW-1003] before: setup at slow 0.5355 ns at u_link3/link_rst_n
  [INFO FLW-1004] 0 open nets and 0 or more nets at edited cells are routed again.
  [INFO FLW-1009] 1764 nets with a non-default rule get their guides back after the incremental global route.

The trunk rule
--------------

``make check-trunk-guard`` on the final databases::

  122 trunk nets, 377 leaf nets, 15 trunk nets in violation
  0 trunk nets with Metal4 or Metal5 wires narrower than the rule's width
  TRUNK LISTED PASS: 15 of 122 trunk nets in violation, at most 19 listed
  1621 trunk nets, 609 leaf nets, 211 trunk nets in violation
  0 trunk nets with Metal4 or Metal5 wires narrower than the rule's width
  TRUNK LISTED PASS: 211 of 1621 trunk nets in violation, at most 300 listed
  139 trunk nets, 64 leaf nets, 27 trunk nets in violation
  0 trunk nets with Metal4 or Metal5 wires narrower than the rule's width
  TRUNK LISTED PASS: 27 of 139 trunk nets in violation, at most 43 listed

Every trunk net at both levels has the rule's width on Metal4 and Metal5 (r45: 754 top nets at
the default width). Against release 1.4 (r42: 19; 300 of 1,625 and 43 of 146) the partition has
15 and the top 211 and 27. The rule is still not met: the nets left carry Metal2 or Metal3 more
than 2 um from a pin, 2.3 to 33.0 um a net and layer in the partition and 0.6 to 150.6 um in the
top; they were not traced net by net. The same guard failed on r45's final databases (663
``link_clk`` and 91 ``apb_clk`` narrow nets; 736 and 100 in violation) and on the partition of
r45 (22, listed 19), and its bad cases in ``make reports-bad`` fail as they should.

Own checks
----------

::

  PASS clock-report-top   skew 0.346 ns at slow, 0.313 ns at fast; insertion 2.809 and 1.307 ns
  PASS flat-timing        slow setup +0.286 ns, hold +0.169 ns; fast setup +2.380 ns, hold +0.041 ns
  PASS scan-shift-top     40 chains, 15,184 scan flops
  PASS scan-shift-link    8 chains, 2,898 scan flops
  PASS utilization-link   52.16%
  PASS antenna-strict     0 markers in 31 rules at both levels

Trials on the databases of r45
------------------------------

Each trial ran in a flow variant of its own under build/flow_top or build/flow_link (``exp_*``),
from a copy of r45's database, with the ECO's settings (flow/coiba_jbr/eco.mk or
flow/jbr_link/backend.mk) and a script that is not in the tree; none of their results is used by
the flow. The trunk counts are the project's trunk report with ``--listed``.

The width of the top's trunk wires. On r45's final database the report counts 663 ``link_clk``
and 91 ``apb_clk`` trunk nets with Metal4 or Metal5 narrower than the rule (754), 736 and 100 in
violation in all; on the base route's database 0 narrow, 303 and 30 in violation. A new session
on the base route's database that takes the non-default rule off every net, runs the detailed
route (5 passes) and puts the rule back leaves 663 ``link_clk`` trunk nets narrow: the router
writes the wires of every net that it reads again at the width of the rule in force at the time.

The same session with the rule kept began with 374 markers::

  [INFO DRT-0199]   Number of violations = 374.
  Viol/Layer      Metal4 Metal5 To..l1
  Metal Spacing      112    260      0
  Short                0      0      2

The two shorts are the base route's own TopMetal1 markers. Each of the 372 spacing markers names
one net, a clock net with the rule, in the strip (y from 2,041 to 2,365 um). At the first of them
(``clknet_2_0_0_u_err_counters/g_link[2].bank_clk``, Metal5, x 437.1 to 437.5 um) the net's wire
has two parallel Metal5 runs one track apart joined by a 0.4 by 0.82 um jog, and the marker lies on
the jog: the router reads the jog of another session's wire as a spacing violation within the
net, where the base route's own session had reported no marker on Metal4 or Metal5. It cleared
them by the third pass, by routing those pieces again; the result had 11 antenna violations, no
narrow wire, and 378 and 44 trunk nets in violation.

The same session with the rule kept and the wires of all 1,529 nets with the rule taken first
began with 1,706 markers and routed them in full from their trunk guides: 1,218 s on 7 threads
with one antenna round, 0 antenna violations, the 2 TopMetal1 shorts of the base route left, no
narrow wire, 329 and 43 trunk nets in violation. One trunk round then (flow/jbr_link/trunk_round.tcl,
lower guides cut to each pin plus 0.4 um) took 1,205 s and gave 222 and 30, no narrow wire, no
antenna violation.

The partition's detailed route of r45 again from its global route, 6 threads, with one and then a
second trunk round after it (``POST_DETAIL_ROUTE_TCL``): the route gave the 22 nets of r45, the
first round 15, the second 15 (15 minutes for the step, against 9.7 without the rounds). The
final database of that variant through ``signoff run --only timing``, with the partition's
configuration pointed at it: parasitics, corners, electrical and slack pass; setup +0.002094 ns
at slow (r45: +0.002252), hold +0.026297 ns at fast (r45: +0.027325).

The hand-off
------------

``make handoff TOP_VIEWS=build/flow_top/link_views`` in the same clone after the run, on these
databases without building again (about 10 minutes)::

  MANIFEST: 40 files; checkout 84e576865a6b6827c45c61b683abd9f5c3b9da80 (1 tracked files modified)
  Hand-off checks: 25 of 25 passed

The modified file is runs/signoff.csv, which the run's two ``--record`` runs wrote.

The trial of open_fix.tcl
-------------------------

open_fix.tcl at a16a081, on the short repair's trial result (short_fix.tcl at a16a081 run on r45's
short repair result, 6_1_short.odb: 225 and 21 trunk nets in violation, none narrow), with 7 threads: sign-off's
extraction gave setup -0.026 ns at slow (the path of r45's miss), one cell was sized up, and the
stage's trunk round then stopped the router on the spine::

  [ERROR DRT-0218] Guide is not connected to design for net link_clk_spine

The stage's incremental global route writes new guides for the nets with the rule (the spine's
29 guides were 15 after the stage at 09b093d). At 09b093d the stage ran no round, and its full route of the nets
with the rule on the global router's guides gave 357 and 41 trunk nets in violation, more than
the 300 listed. At 84e5768 the stage gives those nets their guides back after the incremental
global route, and the same trial gave 262 and 31, no narrow net, and sign-off's slack check on
that database passed (setup +0.418 ns at slow, hold +0.034 ns at fast). In this run the stage
routed nothing. The trunk round leaves out the spine at the top (LINK_TRUNK_ROUND_SKIP), whose
guides run down the corridor.

Weaknesses
----------

- The router's markers on other sessions' trunk jogs are read from its logs and one jog's
  geometry; the router's reason for them was not traced. Each repair session therefore routes
  every net with the rule again, which costs the top's short repair about 20 minutes.
- When open_fix.tcl does route, it routes every net with the rule again on the short repair's
  guides, which gave 262 and 31 in its trial against 225 and 21 before it; that path has not run
  in a ``make signoff``.
- open_fix.tcl's stops on an unparsed annotation line (FLW-1001), a missing section (FLW-1002)
  and nets still open (FLW-1005) have still not been seen to fire on a bad input.
- trunk_round.tcl's guide rewrite repeats six lines of detail_route.tcl's (``duplicates``).

Not run
-------

The ``--release`` runs on the new RTL.

.. image:: images/r46_coiba_jbr_routed.png

*The routed top (eco/6_final.odb of this run), drawn by ``make images-routed-top`` in the same
clone.*
