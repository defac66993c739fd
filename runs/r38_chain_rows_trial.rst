r38: delay chains laid against their loads, judged at global route
==================================================================

A fourth attempt at the trunk rule in the top, judged at the global route on copies of r37's
placed top, outside make. Its last form went into the flow at commit 42e66bd, with the global
router's passes against overflow raised from 30 to 60 (below); run r39 routed the top on it, run
r40 routed it again with the chain cells held and a mended check of a place, and its ECO stopped on
one antenna gate, so the change was taken out of the flow again and is kept as
runs/r40_chain_rows.patch (records r39 and r40). The scripts as committed were the ones that ran
last here, with their comments brought up to date and one procedure that the last form no longer
called taken out.

Cause
-----

Of the top's 800 link_clk and 56 apb_clk trunk nets in violation (run r37), 528 and 18 are leaf
delay nets and 40 and 9 branch delay nets of the balance in flow/coiba_jbr/clock_balance.tcl: each
such net joins a delay cell's output to the input that it delays, and the router joins them by
Metal2 and Metal3 pieces longer than the rule's 2 um allowance at a pin. The balance inserts each
delay cell at its load's location and leaves it to the legalizer. On r37's database after the
clock tree stage (4_cts.odb), of the 1,210 nets from a chain cell to the one input that it drives,
the gap between output pin and input pin is::

  within 1.5 um   80
  1.5 to 2 um     28
  2 to 4 um      220
  4 to 8 um      338
  over 8 um      544

The legalizer put the delay cells in rows of their own, below the rows of leaf buffers along the
strip's north edge (picture below, left).

Change
------

After the balance, each of the 783 chains (392 of one cell, 355 of two, 36 of three), from its
first delay cell to the clock cell that it feeds, is laid cell against cell in one row, each cell
turned (R0 or MY, MX or R180 by row) so that its output faces the next cell's input. From the kit's
cell views (sg13g2_dlygate4sd1_1 to sd3_1 have A on the left and X on the right, sg13g2_buf_2 the
other way round) an output then lies within 1.5 um of the input that it drives. The chain goes
against its load on the side of the load's clock input where that row has room, and is held
(FIRM) until the timing repair after the balance has placed its cells.

Three forms were run, each through the flow's own clock tree stage (ORFS ``do-cts`` with the
trial scripts) on a copy of r37's placed top (3_place.odb), with four threads, outside make::

  form                                      against  near  to the legalizer  within 1.5 um  hold buffers
  r37 (no change)                                 -     -                 -         80 of 1210       561
  1: clock cells hold their places                316   408                59        656 of 1210  not read
  2: the load moves with its chain (up to         588   188 moved           7       1172 of 1210       506
     42.6 um); other cells legalized round it
  3: the load stays; else the chain in the        529   254 (up to 12 um)   0        932 of 1210       565
     nearest free place, rows +-2

Forms 2 and 3 were meant to lay a chain only where no fixed cell, spine cell, load or chain
already laid stands (form 3 was also run with every other cell held, and gave the same figures).
Their check of a place let pass every span taken without an owner, which is every span but a
load's, so both laid chains over other cells, which the legalizer then moved, and over other
chains, which it could not move while they were held. That is why the two runs of form 3 agree.
Form 1's check had no owners and is not affected. The fault came out in run r40 (record r39) and is
mended at commit 9754d1e; the figures of forms 2 and 3 above are those of the faulty check. The
right-hand picture shows form 3.

.. image:: images/r38_chains_r37_cts.png
   :width: 45%
.. image:: images/r38_chains_trial_cts.png
   :width: 45%

*The strip's north edge after the clock tree stage, x 2290 to 2350 um, y 2320 to 2374 um, drawn by
flow/jbr_link/layout_image.tcl: r37 (left), with the leaf buffers (sg13g2_buf_16) in rows and
their delay cells in rows below them; form 3 (right), each delay chain against its buffer.*

Global route
------------

The flow's own global route stage (ORFS ``do-5_1_grt``, 30 passes against overflow) on each
form::

  r37 (no change)                           0 after 11 passes
  form 2                                  214 (Metal4 212, Metal5 2)
  form 2, two-pin nets without the rule   246 (Metal4 212, Metal5 34)
  form 2, spine and two-pin nets left out   4 (Metal3 1, Metal4 2, Metal5 1)
  form 3                                  236 (Metal4 210, Metal5 25, Metal3 1)
  form 3, spine and two-pin nets left out   2 (Metal5 2)
  the same with 60 passes                   0 after 53 passes

The overflow's places came from the router's congestion map, dumped from global routes of form 3
and of form 2 with the spine left out in ``openroad -gui`` (heat maps on the router's own grid),
and from each net's guides:

* Metal4 (210): one over the capacity in each routing cell of two columns down the clock
  corridor (x 1649 and 1670 um, y 533 to 2081 um), where the spine's nets ``link_clk_repeater1``
  and ``link_clk_repeater2`` ran on Metal4; in the cell at x 1670.4, y 1303.2 um the spine's net
  was the only guide. r37's router had put both on TopMetal1 in that column. detail_route.tcl throws the spine's global route away and
  gives it guides down the corridor, so the trial left the spine out of global routing (special
  nets while the router runs, ordinary again before the database is written).
* Metal5 (25 to 34): along the strip's north edge (y 2333 to 2354 um), where the clock trees'
  leaf buffers stand and Metal5 carries the trees' horizontal trunks at double width. With the
  chains laid along rows, the nets between neighbouring chain cells that fall in two routing cells
  went to Metal5 (the clock nets' horizontal layer): Metal5 demand rose from 55,747 (r37) to
  58,575 to 59,964. Taking the rule off such nets while the router ran (form 2) did not help;
  leaving them out (their two pins within 1.5 um; detail_route.tcl gives each pin of a trunk net
  a stack of guides 1.2 um round it, and the two stacks meet) did.
* Metal5 (2, the last): at the west edge, x 28.8 to 36 um, y 1569.6 to 1584 um, where the
  partitions' status nets turn into the strip to the error counters: capacity 23, use 24, in two
  cells. in the cell at y 1576.8 um r37's global route has 22 guides on Metal3 and Metal5, form 3's 29.
  The nets that differ are the error counters' nets and nets of buffers that the timing repairs
  inserted; most chains lie along the north edge, about 750 um north of these cells.

With 30 passes the trial stopped there, since the flow routes in detail only with no overflow.
The overflow had fallen from 236 to 2 as the spine and the chains' nets were left out, and the
router was still working the last two cells at pass 30; with 60 passes (``GLOBAL_ROUTE_ARGS``) it
met no overflow after 53, and the repair after global routing and its incremental routes kept it
at none (529 s, Metal5 60,534 of 270,315). The router stops at the first pass with none (r37
stopped after 11), so a top that converges sooner routes the same under either limit.

What limits it
--------------

The top's global route meets no overflow in r37 only after 11 extra passes, and three places
are at their limit: the corridor's Metal4, which the router's cells cannot see; Metal5 along the
strip's north edge, where the trees' trunks run at double width; and the west edge where the
status nets enter the strip, which the port-buffer trial of r24 also overflowed. A change in the
strip's clock tree moves the router's choices in all three. The west edge holds the repeaters that placement put on the
status nets in the channel between u_link0 and u_link1 (``place*`` buffers at y 1573 to 1582 um);
relieving it there, in the placement of the error counters' repeaters, was not tried.
