r41: port buffers in columns beside the partitions, judged at global route
==========================================================================

A fourth attempt at the top's port buffers (``electrical:port_buffers``, 1,168 west and east
ports), after runs r16, r19 and r24. It was built in its own worktree on release 1.3's inputs
(the synthesized top and the partition's routed views of r37, copied), with ORFS's stage targets
run by hand at eight threads (``do-floorplan`` to ``do-5_1_grt``), outside make. No route reached
zero overflow, so nothing was routed in detail and no sign-off check ran on this layout. The
change is not in the flow. It is kept as runs/r41_port_columns.patch (``git diff 5a9a3bf`` of the
trial's flow), with the settings of the best route as its defaults.

Cause
-----

r24 put rows and the port buffers into the 10 um margins, and its global route overflowed in the
west margin, which also carries the top's nets from the partitions' status pins to the strip.
Those pins (``sts_*``) sit at x = 12 to 199 um on each partition's north edge, and the error
counters that read them lie at the strip's west end. On r37's routed top (the r40 copy, same
placement), 82 nets other than port wires run vertically in the west margin, up to 1,051 um each,
23,336 um on Metal4 and 15,770 um on Metal2, and the east margin carries 5,764 um. The margin is
the west end's routing channel, so rows and straps there take capacity that those nets need.

Change
------

The margins stay free for routing, and the core gains a column of rows, 10.08 um (21 sites)
wide, on each side of the partitions (``outline.py``, ``TOP_PORT_COLUMN``). The partitions sit
midway between the core's edges at x = 20.16 um, and the die grows to 3,086.88 x 2,373.84 um
(7,327,761 um², against the goal of at most 7,390,000). Rows beside the partitions keep every
site (``cut_rows.tcl``), and a Metal2 strap of each supply runs down each column (``pdn.tcl``,
taken over from r24). ``buffer_ports`` buffers the west and east ports, and the port buffers are
fenced into the columns after global placement: a ``sg13g2_buf_2`` at each west port and a
``sg13g2_buf_4`` at each east one. No partition diode goes on a port buffer's net. The spine is
left out of global routing (its guides are rebuilt down the corridor before detailed routing,
as before), and the router gets 60 passes against overflow.

::

  [INFO FLW-0963] Partitions at x = 20.16, channels 18.90 um, strip 268.38 um high.
  [INFO RSZ-0027] Inserted 605 sg13g2_buf_1 input buffers.
  [INFO RSZ-0028] Inserted 706 sg13g2_buf_1 output buffers.
  [INFO FLW-0973] 1168 west and east port buffers fenced into their columns.

Placement met every aim: each of the 1,168 ports has one buffer (528 west, 640 east), at most
14.3 um from its partition pin, and no other cell lies in a column beside a partition. At the
slow corner after the clock tree (placement parasitics), the port buffers take 0.12 to 0.23 ns
on the west (mean 0.157) and 0.17 to 0.24 ns on the east (mean 0.184). The partition's
constraints allow 0.15 ns for the port buffer and the margin wire, so the buffers would use up to
0.09 ns of the partition's own slack. Port slack at the top stayed large: setup +1.84 ns (rxc)
and +3.20 ns (txb) at slow, hold +0.22 and +0.17 ns at fast.

Global routes
-------------

The first route ran the spine down the corridor's Metal4 (216 of its 589 overflows), as r38 had
found. With the spine left out, the rest was at the west end of channels 1 and 2, where nets from
the columns turn over the partitions, and in the strip's north-east (x = 2,400 to 2,620 um), where
15 roots of the gated clock trees meet on Metal4 and Metal5 (up to 214 tracks against 26 in one
routing cell). The router now took 55 nets down the west margin and column beside ``u_link0`` and
47 down the east ones (r37: 30 and 9), although TopMetal1 over the partitions was about a third
used. The later routes closed layers in the margins and columns (``TOP_MARGIN_CLOSED``,
``TOP_COLUMN_CLOSED``), for both routers, to move those nets onto TopMetal1 at their own x.

.. list-table::
   :header-rows: 1

   * - Route
     - Margins closed
     - Columns closed
     - Overflow
   * - 1
     - -
     - -
     - 589 after 30 passes (Metal4 216, the spine)
   * - 2
     - -
     - -
     - 447 after 60 passes (Metal5 405)
   * - no port buffers, same die
     - -
     - -
     - 209 items in the congestion report after 40 passes (stopped)
   * - channels of six rows
     - -
     - -
     - 910 items after 40 passes (stopped)
   * - 3
     - Metal2, Metal4
     - Metal4
     - about 50 after 60 passes, on the margins' TopMetal1 and the strip's north-east
   * - 4
     - Metal2
     - Metal4
     - **12** after 60 passes (Metal2 1, Metal3 5, Metal5 6), all at the west end
   * - 5
     - -
     - Metal4
     - 120 items after 50 passes (stopped)
   * - 6
     - Metal2
     - -
     - 144 items after 50 passes (stopped)
   * - 4 with margins of 15.36 um
     - Metal2
     - Metal4
     - 11 items after 20 passes, then the strip's north-east; about 200 after the rule was dropped
   * - 4 with columns of 11.52 um
     - Metal2
     - Metal4
     - 200 items after 30 passes (stopped)

Routes 2 to 6 share route 1's placement and clock tree. The last two, and the two above them
marked "same die" and "six rows", were placed again.
Route 4's last congestion report::

  Horizontal congestion  capacity:0 usage:1   (14.4, 1238.4) - (21.6, 1245.6)  u_err_counters/net7181
  Horizontal congestion  capacity:0 usage:1   (14.4, 691.2) - (21.6, 698.4)    net6908
  Vertical congestion    capacity:11 usage:12 (7.2, 784.8) - (14.4, 792.0)     emb_error[6] hdr_error[7] ...

.. image:: images/r41_west_column_placed.png

*Placed, x = 0 to 60 um and y = 790 to 830 um beside u_link2: the west ports (green) at the die's
edge, the free margin, the column with three port buffers to a row between its Metal2 straps
(red), then the partition.*

What failed and what was not checked
------------------------------------

No route was free of overflow, so the layout was not routed in detail, and sign-off, hold after
routing, the trunk rule and the antenna deck were not run on it. What remains at the west end
is the same shortage in every form: the partitions' status pins and the counters that read them
are all at the west end, where the only vertical resources are the margin, the column and
TopMetal1 at two tracks a routing cell, and every change of the die or of the closed layers also
changed where the router left its last few overflows. The strip's north-east clock roots
overflowed in eight of the ten routes (all but route 4 and the one without port buffers), with
or without the closures. The partition's status pins
and the counters' place in the strip were not changed, since either changes the partition or the
strip's timing closure. The margin delay above is a placement estimate and exceeds the
partition's 0.15 ns allowance by up to 0.09 ns, which a release with these buffers would have to
settle in the partition's constraints.
