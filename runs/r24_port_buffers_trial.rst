r24: port buffers in the top's west and east margins (trial on the branch port-buffers)
=======================================================================================

The top's sign-off on layout r22 is open on ``electrical:port_buffers``::

  fail port_buffers: 1168 ports meet logic with no buffer or pad between

Every ``rxc_*`` and ``txb_*`` port ran straight across the 10.08 um margin to its partition pin,
since the core ended at the partitions' west and east edges and the margins had no rows. This
run gives each of those ports a buffer in the top, with the die, the partitions and the pin plan
unchanged, and judges the result at placement and global routing. It was built in its own
worktree on the views of layout r15 (the copy in build/flow_top/link_views) and the same
synthesized netlist as r22, with ``make grt-top TOP_CORES=4``.

The trial's flow changes stay on the branch port-buffers (commits 4fbe068 to 5a2efdf) and are
not merged, so the main flow and the release's layouts keep the old floorplan.

Fix
---

- The core now spans the die from west to east (``outline.py``), and the partitions are placed
  one margin in from either edge. The die stays 3,066.72 x 2,373.84 um. ``floorplan.tcl``,
  ``corridor.tcl``, ``tracks.tcl`` and ``detail_route.tcl`` take the partitions' x from the
  partitions, no longer from the core. Rows beside the partitions are cut with no halo
  (``cut_rows.tcl``), so a margin row keeps all 21 sites.
- The rails of a margin row end at the partition and no TopMetal1 strap falls in the margin,
  so each margin gets a Metal2 strap of each supply over the core's height (``pdn.tcl``): VDD
  0.3 um from the die's edge and VSS two sites from the partition. pdngen dropped a VSS strap set
  0.36 um from the VDD one, and one 0.18 um from the partition. Placement blockages keep cells off
  both, which leaves 16 sites a row.
- The port nets are no longer dont_touch, so ``buffer_ports`` buffers them with the north ports::

    [INFO RSZ-0027] Inserted 605 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 706 sg13g2_buf_1 output buffers.

- After global placement the port buffers are fenced into the margins beside the partitions
  (an exclusive region), and the flow stops on a west or east port without exactly one buffer
  (FLW-0972; seen to fail on r22's unbuffered placement)::

    [INFO FLW-0973] 1168 west and east port buffers fenced into the margins.

- No partition diode is added on a port buffer's net (``global_route.tcl``). The buffer's wire to
  the partition pin is a few microns, and the buffer's output or the partition's driver joins it
  below the pin's Metal3. The count stays at r22's 404.

Attempts
--------

The first placement had no fence: 20 other cells, repair buffers and tie cells that global
placement had left over the partitions, were legalized into the margins. The fence cleared them.

The first global route with the fence ended with overflow after 47 minutes::

  Metal4          281116         28076            9.99%             0 /  1 / 238
  Metal5          270315         58728           21.73%             4 /  0 / 20
  Total          1174992        267983           22.81%             5 /  1 / 259
  [ERROR GRT-0116] Global routing finished with congestion.

The router's reports during that route showed clock nets of the strip's registers crossing
``u_link0`` on Metal4, 200 wires of demand against 2 tracks a routing cell, and the final report
listed the west margin only. Legalization had moved 24 of the strip's registers, left by global
placement over ``u_link0``, into the channel below it (r22's placement had 8 there). Their clock
leaves sat in that channel as far west as x = 1 um, and their clock nets, which may use only
Metal4 and Metal5, and some of their data nets crossed ``u_link0`` beside it, in the margin. The
router dropped the trunk rule on seven clock nets and still overflowed. Registers below the strip
are now moved up to the strip's second row at their own x before legalization, with the tie
cells that serve only them (``global_place.tcl``)::

  [INFO FLW-0974] 30 registers and 7 tie cells moved up from below the strip.

The second route (42 minutes, the rule dropped on five clock nets as in r22) ended with 259
overflows again. Its congestion report lists 36 routing cells, all in the west margin: 28 of its
first column (x = 0 to 7.2 um) carry 24 wires against 23 tracks, and 8 of the second, which the
partition covers but for 2.9 um, carry one wire across against none::

  violation type: Vertical congestion
  	srcs: net:crc_error\[4\] net:emb_error\[4\] net:hdr_error\[4\] net:net2643 net:rxc_l2_block[26] ...
  	comment: capacity:23 usage:24 overflow:1
  	bbox = (0.0000, 1324.8000) - (7.2000, 1332.0000) on Layer -
  violation type: Horizontal congestion
  	srcs: net:u_err_counters/net7065
  	comment: capacity:0 usage:1 overflow:1

The wires there are the port wires and the top's long nets from the status pins of ``u_link1`` to
``u_link3`` up to the error counters in the strip, with the repair buffers that placement put at
the channels' west ends (``u_err_counters/place7079`` at x = 4.8 um, in the margin's column).
r22, without port wires or margin straps, routed with no overflow. A region adjustment of 1.0 on
Metal4 in the margins had been given for this route and left the column at 23 tracks and Metal4's
resources unchanged (281,116), so it did nothing. The third route has Metal4 obstructed in the
margins beside the partitions instead (``global_route.tcl``), so that those nets must cross a
band on TopMetal1.

The third route (55 minutes) failed as well::

  Metal2          198866         50335           25.31%             0 /  1 / 19
  Metal4          275236         23109            8.40%             0 /  1 / 219
  Metal5          270315         57948           21.44%             2 /  1 / 37
  TopMetal1         197818         43888           22.19%             0 /  1 /  7
  Total          1169112        265188           22.68%             3 /  4 / 283

The obstruction took Metal4 out (its resources fell from 281,116 to 275,236), and the margin's
first column fell from 23 tracks to 10. The router still took the same long nets down the
margin on Metal2, and 26 of that column's cells ended with 11 wires against 10. Sixteen cells at
the east margin's edge now had one wire across against none, on port wires (``net2808``). The
Metal4 overflow, about 220 in every route against none in r22, is not in the router's
congestion report. The Metal4 guides that the third route's failed database keeps place it in
the strip's north-east, x = 2,250 to 2,520 um and y = 2,275 to 2,340 um, where up to 16 tracks of
clock wire (a double-width wire counted twice) meet at a routing cell's edge against about 14: trunks of ``u_param_commit``,
``u_apb_regfile`` and ``u_err_counters`` and delay cells of ``link_clk`` and ``apb_clk``. That
is the strip's own trunk crowding (the comments in route.mk), which r22's placement escaped
and this one did not.

Results
-------

Placement and the tree are from the last attempt. The port paths are timed after the tree with
placement estimates (``4_cts.odb``, functional mode, worst over all endpoints). "Margin delay" is
the delay from the PHY's driver to the partition pin (west) or from the partition pin to the port
(east) at slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (layout r19's placement)
     - r24
   * - West and east ports with a buffer in the top
     - 0 of 1,168
     - 1,168, one ``sg13g2_buf_1`` each
   * - Port buffer to its port, mean and worst
     - -
     - 5.8 and 10.0 um
   * - Port buffer to its partition pin, worst
     - -
     - 13.8 um
   * - Other cells in the margins beside the partitions
     - -
     - 0
   * - Registers below the strip after legalization
     - 8
     - 0
   * - Legalization: mean and worst displacement, cells over 20 um
     - 3.5 um, 254.3 um, 322
     - 3.6 um, 509.0 um, 377
   * - Hold buffers after the tree
     - 555
     - 436
   * - link_clk leaves after balancing, slow
     - 2.457 to 2.629 ns
     - 2.415 to 2.544 ns
   * - rxc setup at slow, rxc hold at fast
     - +2.159, +0.356 ns
     - +2.152, +0.381 ns
   * - txb setup at slow, txb hold at fast
     - +3.511, +0.237 ns
     - +3.274, +0.294 ns
   * - Margin delay west, worst and mean
     - 0.102, 0.044 ns
     - 0.277, 0.174 ns
   * - Margin delay east, worst and mean
     - 0.001, 0.001 ns
     - 0.264, 0.205 ns
   * - Global route
     - no overflow, 26.5 min, 5 nets without their rule
     - 259, 259 and 283 overflows in three routes

.. image:: images/r24_west_margin_placed.png

*The west margin beside u_link0 at its densest pins, x = 0 to 36 um, y = 1,786 to 1,816 um,
placed: the ports (green) at the die's edge, the VDD strap beside them, the port buffers, three
or four to a row, the VSS strap, then the partition. The two wide bands are a TopMetal2 pair.*

What failed and what was not checked
------------------------------------

Global routing never ended clean, so nothing was routed in detail and no sign-off check ran on
this layout. The port buffers themselves place well: every port has exactly one, at most 10 um
away, and the margins hold nothing else. What stops the route is that the west margin beside a
band is also the shortest way for the top's nets between the status pins of ``u_link1`` to
``u_link3`` and the strip, and the port wires and the two Metal2 straps now take tracks from
those nets. The strip's Metal4 crowding is a second, separate miss of this placement. Next
steps, not tried: keep the top's cells out of the channels' and the strip's ends within the
margins, so that no repair buffer sits in the margin's column (as ``u_err_counters/place7079``
does), narrow the VDD strap to one Metal2 track, and spread the strip's north-east clock trunks.

The partition's own constraints allow 0.15 ns for the top's port buffer and the margin wire
(``constraints/jbr_link/west_east.tcl``). The east margin delay, 0.264 ns at worst, exceeds it,
and the west one, less r22's 0.102 ns for the PHY's driver, comes to about 0.175 ns. The top's
port paths still have over 2.1 ns of slack, but the partition's budget would have to change, or
the buffers grow, since a ``sg13g2_buf_1`` drives the 20 fF PHY load slowly at the slow corner. Hold, slew and the trunk
rule of the new placement were not judged beyond the flow's own reports, and the antenna
exception for the port buffers' nets was not checked with the strict deck.
