r31: the top's strict-antenna gate, its cause and the antenna step of the top's ECO
===================================================================================

Trials on a copy of run r30's top flow folder (its routed database and reports), from commit
664ae09 to e14d630, with 8 threads for the ECO stage. Their logs and databases were on the build
machine, which was shut down before they were copied into the repository; the figures below are
those read from the logs while the runs went on. What was not read before the machine stopped is
said as such.

The cause
---------

Run r30's strict antenna deck found one gate of the top over its ratio, 201.4 against 200, at a
point inside the scan flop ``u_param_commit/g_link[2].staged_param2[5]``. Read on r30's routed
database with the flow's own check (``check_antennas -verbose``), the gate is that flop's ``CLK``
pin, on the clock leaf ``clknet_4_10__leaf_u_param_commit/g_link[2].staged_clk_copy2``, with
247 um of Metal2 between the pin and its driver:

==========================================  ===========
Cumulative ratio at Metal2                   value
==========================================  ===========
flow's check (check_antennas)                199.83
kit's deck, with the gate's Metal1 (1.55)    201.38
limit                                        200
==========================================  ===========

The flow's check and its repair leave out the gate's Metal1, which the kit's deck adds; the
flow's repair therefore stops at gates that the deck can find over the limit by up to the Metal1
share. On r30's ECO database 14 gates stood above nine tenths of the limit by the flow's count, 7
of them above 0.95. On the base route's database, before the ECO routed 460 nets again, the same
count found 12 of those 14.

``repair_antennas -ratio_margin`` after detailed routing was tried at margins 10, 50 and 90 on
r30's ECO database: each reported 0 violations and placed no diode, since the margin is not
applied to the cumulative ratio there.

The step
--------

flow/coiba_jbr/antenna_eco.tcl (commit 664ae09) puts a diode beside each gate above
``TOP_ANTENNA_SHARE`` (0.9) of the flow's cumulative limit for that gate and routes again. Its
report parser fails on an unknown line, on a limit without pin or ratio and on a missing report
(bad cases in ``make reports-bad``).

First form, a stage of its own in a new session on the saved ECO database: the incremental
detailed route for the 14 diodes started at 522 violations and stood at 413 after its second
pass; it was stopped. The step was then made a hook (``LINK_ECO_POST_DRT_TCL``) in the ECO stage's
own session, after its detailed route and antenna rounds.

r31a, the hook with the 14 nets' wires taken and routed again from an incremental global route
(8 threads, 02:19 to 03:22 UTC). The ECO stage up to the hook repeated r30 exactly: detailed route
9,357, 2,244, 1,936 ... 0 violations; the flow's antenna round on 12 nets with 15 diodes; before
the ECO hold -0.0236 ns at fast and 10 slew pins. The hook::

  14 gates above 0.9 of the flow's cumulative antenna limit
  14 diodes placed on 14 nets
  detailed route 396, 30, 27, 0 violations; then one more diode from the flow's antenna round
  0 gates above 0.9 after the diodes

The ECO's timing after its route: setup +0.5188 ns at slow, hold +0.0379 ns at fast, and 2 pins
over the slew limit, worst 1.216 ns at ``place5812/A``. Nets ``net5812`` and ``net6978``, which
had crossed the partitions on TopMetal1, came back on Metal2 and Metal3 at 2,563 and 2,040 um.
The incremental global route ran after detail_route.tcl had set the routing range back to end at
TopMetal1; that this was the cause was not tested. The strict deck on r31a's GDS was started and
had not ended when the machine stopped.

r31b, the hook at commit e14d630: every wire stays, only the diodes are legalized, and the
detailed router joins each diode to its net beside the gate, as the flow's own antenna repair
does (6 threads, from 03:35 UTC). It had not ended when the machine stopped. The step as committed
is run in full by run r33.

What these trials show
----------------------

- The strict gate of r30 is a gap between the flow's antenna count and the kit's deck (the gate's
  Metal1), not a route that the flow let over its own limit.
- A diode on each gate above 0.9 of the flow's limit, placed after the last detailed route, took
  all 14 below that share in r31a; the route that joins them must not move other wires.
