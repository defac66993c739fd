r27: the README's commands at the release candidate, and a tie the clock tree broke by memory address
=======================================================================================================

The README's sequence from a fresh clone to the hand-off folder was followed as a new user would,
at commit 222e9c4 (the first release candidate, which held the records of run r26): ``make ci``
in one fresh clone with an empty ``HOME`` (``bash .ci/run``), and ``make signoff`` in another,
then to go on with ``make handoff`` and the two release runs.

CI
--

``bash .ci/run`` ended with 16 passed, 0 failed, in 23 minutes (15:23 to 15:46 UTC); it covers
commit e0315a9's check of ``FLOW_HOME`` and ``PDK_ROOT``.

make signoff
------------

::

  PASS synth-link 14 s
  PASS synth-top 12 s
  PASS views-link 1125 s
  PASS top-link-views 1 s
  PASS signoff-link 866 s
  FAIL views-top 1672 s
  ...
  FAIL signoff-top 534 s

The partition was signed off (SIGNOFF PASS), but not with release 1.0's figures::

  r26:  ... cell_area_um2=4.0598e+05 ... power_mw=77.593 ... setup_slack_ns=0.06002 hold_slack_ns=0.015406 ...
  r27:  ... cell_area_um2=4.06e+05   ... power_mw=77.588 ... setup_slack_ns=0.025427 hold_slack_ns=0.015329 ...

and the top's global route on it ended with overflow, after the router had dropped the
non-default rule of 8 clock nets of the strip::

  Metal3          226877         91744           40.44%             1 /  0 /  1
  Metal4          281116         26334            9.37%             0 /  2 / 216
  Metal5          270315         62127           22.98%             2 /  1 / 24
  Total          1162867        271211           23.32%             3 /  3 / 241
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With no top database, the top's sign-off failed on its missing files, and the project's own
checks of the top started to build it again. The run was stopped there, so ``make handoff`` and
the release runs were not reached.

Cause
-----

The partition's stage databases are identical to r26's through placement (same checksums of
every ``.odb`` up to ``3_place.odb``) and differ from the clock tree on. The two clock-tree logs
differ first in one line of the stage that hangs each SRAM clock pin under a branch::

  r26:  [INFO FLW-0965] u_deskew0/u_sram_low/u_macro/B_CLK under clknet_6_3__leaf_link_clk: 8 of 32 registers share it.
  r27:  [INFO FLW-0965] u_deskew0/u_sram_low/u_macro/B_CLK under clknet_6_6__leaf_link_clk: 8 of 32 registers share it.

The pin's 32 registers sit under several branches, two of them with 8 each. The registers were
collected with ``lsort -unique`` on database handles (flow/jbr_link/clock_nets.tcl), whose
strings carry memory addresses, and the stable sort of the branch counts kept that order between
equals, so the tie went one way or the other from run to run. Runs r23 and r26, on two machines,
happened to break it the same way.

Fix and check
-------------

Commit 0463387 sorts those registers by instance name (``::link_sorted_insts``) and gives a tie
between branches to the first net by name (flow/jbr_link/post_cts.tcl). On release 1.0's placement
(a copy of r26's partition folder), the clock-tree stage then wrote a database identical to r26's
(``4_1_cts.odb``, checksum d980760c58...). Sorting by name alone, with the tie left to the
registers' order, wrote r27's (35c511f177...): of the two orders, the one kept is the one that
gives release 1.0's tree, and it is also the one that names its rule.

A search of the flows' Tcl for other sorts of database handles found one more, in the ECO stage
(flow/jbr_link/eco.tcl, the nets whose wires are destroyed before the reroute), where the order
changes nothing.

The builds of ``make signoff`` were then run in a fresh clone at 0463387 with an empty build
folder (synth-link, synth-top, views-link, top-link-views and views-top, with ``TOP_VIEWS`` as
``make signoff`` gives it), and their databases compared with r26's by checksum::

  jbr_link   6_final.odb                      ce0e1ce1e5...  (r26: ce0e1ce1e5..., the same)
  jbr_link   views: .lef, three .lib, .v      the same as r26's; the .spef differ only in their *DATE line
  coiba_jbr  3_place, 4_cts, 5_1_grt .odb     the same as r26's
  coiba_jbr  5_2_route, 5_route, 6_final .odb  the same as r26's (before the ECO)
  coiba_jbr  ECO stage                         log and report the same as r26's, times and folder names aside
  coiba_jbr  eco/6_final.def, eco/6_final.v    the same as r26's
  coiba_jbr  eco/6_final.gds                   the same as r26's but for the 243 date records (BGNLIB, BGNSTR)
  coiba_jbr  eco/6_final.odb                   differs from r26's (10979d39... against 9d05ca96...)

What differs in the top's final database while its DEF, netlist and GDS are the same was not
traced. The run took 95 minutes (16:34 to 18:09 UTC).
The sign-off runs were not repeated at 0463387: on databases identical to r26's they judge the
same files.

What this run shows
-------------------

- Release 1.0's layouts came from the tie going one way, and the top's global route depends on
  it. The other partition has the same abstract (``jbr_link.lef`` identical) and other Liberty
  views, so the top's own repair and balance came out otherwise, and its global route overflowed
  on Metal4 (216) and Metal5 (24) after dropping the rule of 8 clock nets of the strip's gated
  trees. Where the overflow lies was not traced. The top's global route has that little margin
  against a change in the partition's timing; this is listed in the README as a weakness.
