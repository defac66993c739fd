r25: TopMetal1 tracks beside the supply straps closed for both routers (trial)
==============================================================================

The rebuilt top of run r23 kept 17 to 31 shorts on TopMetal1 in both of its detailed routes,
all where the strip's nets cross ``u_link0`` and ``u_link1`` near x = 2,460 to 2,520 um, between
neighbouring tracks and against a partition's VSS strap. r21's clean rebuild had kept 20 at the
same place after 64 passes.

Cause
-----

tracks.tcl lays TopMetal1 at one pitch of 3.28 um, with the offset that leaves most tracks clear
of the partitions' straps. 171 of its 934 tracks still lie closer to a partition's strap than a
wire (1.64 um) and its spacing (1.64 um) allow, and the top's own TopMetal1 straps, made after the
tracks, take 51 more: 222 of 935 in all. A wire on the track at 2,470.90 um reaches 40 nm into a
partition's VSS strap. The global router counts those tracks as capacity (TopMetal1's layer
adjustment is 0), so where many of the strip's nets drop to the partitions' north pins it plans
more wires than the detailed router can lay, and the detailed router's last passes move the same
wires between the same tracks.

Giving the detailed router only the clear tracks failed (r23, third invocation): a routing cell
whose two tracks both lie beside a strap has none left, and track assignment stops
(``DRT-0406``).

Fix
---

Before global routing, global_route.tcl puts an obstruction on TopMetal1 the width of a wire over
each such track, over the die's height. Both routers then leave the track out::

  [INFO FLW-0906] TopMetal1: 222 of 935 tracks closed beside 650 supply straps.

Trial
-----

On a copy of the rebuilt top's tree database (r23), the
global and detailed routes were run with ``do-5_1_grt`` and ``do-5_2_route`` on four threads, with
the flow of commit 1623e1d and this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 first route
     - r25
   * - Global route overflow
     - 0
     - 0
   * - TopMetal1 capacity in the global router
     - 198,135
     - 184,386
   * - Detailed route violations after passes 1 to 4
     - 9,193, 2,233, 1,872, 52
     - 9,171, 2,230, 2,000, 64
   * - Detailed route violations at the end of its passes
     - 17 after 20 passes (all TopMetal1 shorts)
     - 0 after 5 passes

The antenna rounds that follow in the same step found 61, then 1, then no antenna violations,
and each reroute ended with 0 routing violations. What was not run: the fill, the ECO stage and
any sign-off check on this route. The change is in the flow
from commit cc85fcd, and the next ``make signoff`` reruns the top from its global route.
