r16: coiba_jbr rebuilt for closure on the partition views of cb9ddb7
===================================================================

The top was rebuilt from its synthesized netlist to GDS and views on a copy of the views that
the partition build of commit cb9ddb7 wrote (its ``views`` folder, ``6_final.gds`` and
``6_final.odb``, copied into the worktree's own ``build/flow_link``). The flow is that of
commits b025228 to 9bca9cb, run with ``make ... TOP_CORES=6 TOP_VIEWS=build/flow_link/views``,
so every figure below comes from 6 threads. Detailed routing took 92 minutes with its two
antenna rounds and ended with 0 violations. Commit 7207536 came after this run and is not in it.

.. image:: images/r16_coiba_jbr_routed.png

Sign-off ran with ``--only`` on the checks that judge this work (``macros, placement, grid,
routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions``), then on ``lvs, equiv, structure, crossings``, and not on drc, power, ir or the
function checks. ``levels`` was not run, and ``lvs`` stopped at its third item, since both read
the partition's sign-off folder, which this worktree does not have. ``equiv`` and ``structure``
passed. ``crossings`` listed the 32 scan_in paths into the partitions as unlisted, because the
func exception makes scan_in asynchronous to that check. They now have a ``[[crossing]]`` entry
of scheme other with its reason (commit 5991bef), and ``crossings`` passed again (8 of 8).

Causes and fixes
----------------

The SCE slew (2.08 ns at slow) came from the gate split, which hangs each copy of a clock gate on
the gate's enable nets up to 600 um away, after placement's repair. The repair after global
routing holds scan_en at 0, so nothing repaired those nets again. ``repair_design`` now runs
right after the split and once more after the trees are balanced, under the flow's constraints
with scan_en free. The second run also mends the enables of gates that moved while the trees
were built (an APB bank gate ended 850 um from its enable logic, 2.4 ns of slew). The fanout
of 16 was a tree builder's root net. Every tree net over a fanout of 8 now gets all its loads
behind new buffers, at most eight to one, so each load keeps the same number of stages.

The hierarchy skew had two causes. Registers that share a net with clock cells, lmfc_start
among them, were never on a pure leaf, so the leaf balance skipped them. They now get a buffer
of their own (216 nets). And the balance measured slow only, with delay cells that shrink more
from slow to fast than the partitions' wire-heavy trees. Leaves are now matched to the latest
leaf at both corners at once, reading each corner's arrival from the timer's paths by scene, and
the delay goes first on the highest branch that all leaves below it share, which cut the delay
cells from 1,870 to 1,238. The strip is then held to the partitions' mean at both corners.

The Metal5 obstruction closed TopMetal1 because OpenROAD's global router applies a macro's
obstructions on the layer under its highest routing layer to that highest layer as well. On the
floorplan alone, with TopMetal1 as the highest layer, the abstract's Metal5 obstruction left
41,230 of 198,135 TopMetal1 tracks; without it, or with TopMetal2 as the highest layer and the
abstract unchanged, all 198,135 stay. A Metal4 obstruction closes Metal5 alike when Metal5 is
highest. The abstract already matches what the partition draws (its routed layout has no Metal4
shape in the corridor, 53 nets cross the corridor on Metal5, and only the straps use TopMetal1),
so it stays as it is. The top's global router now reaches TopMetal2, the chip's supply layer,
with no capacity there, and the detailed router stops at TopMetal1. The copy of the abstract is
gone. The router still narrows the corridor's Metal4 under the Metal5 obstruction. The spine at
double width overflowed there until, after 30 passes, the router dropped the rule inside itself
for the spine and 12 strip trunks and ended with no overflow. The nets keep the rule in the
database.

Scan data in func is settled by exception: the top and the partition drop setup from scan_in
and to scan_out in func and keep hold. scan_in reaches only SCD pins at both levels (checked on
both netlists), so with scan_en at 0 a late bit changes no Q.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (r12 to r14)
     - r16
   * - Slew at slow (sign-off)
     - 91 pins, worst 2.075 ns (copies' SCE)
     - 12 pins, worst 1.143 ns (data: place5690/A, bank_param1[81]/D)
   * - Fanout over 8 (sign-off)
     - 1 pin, 16
     - none
   * - Setup at slow, func (sign-off)
     - +0.263 ns
     - -0.235 ns, 2 clock-gating checks (see below)
   * - Hold at fast, func (sign-off)
     - -0.015 ns, 7 endpoints (SCD)
     - -0.007 ns, 3 endpoints (D), the same in shift
   * - Flat timing, setup at slow / hold at fast
     - -0.168 ns (scan_in[33]) / -0.018 ns, 14 endpoints
     - +0.079 ns / -0.016 ns, 8 endpoints
   * - Hierarchy skew at slow / fast, insertion at slow
     - 1.114 / 0.645 ns, 3.062 ns
     - 0.485 / 0.362 ns, 2.958 ns
   * - Port skew, link_clk at slow (sign-off)
     - 0.627 ns
     - 0.131 ns
   * - Trunk rule, nets above the leaves with lower runs
     - 34 of 67 (link_clk)
     - 881 of 1,729 (link_clk), 65 of 170 (apb_clk)
   * - Partition abstract (sign-off macros)
     - copy without Metal5, lef item fails
     - delivered LEF unchanged, lef item passes
   * - Global route overflow, TopMetal1 use
     - 0, 18.3%
     - 0, 20.1%
   * - Scan shift through every chain
     - not recorded
     - 40 chains, 15,272 flops, pass
   * - Strip utilization at global route, die
     - 50.5%, 3,066.72 x 2,373.84 um
     - 52.5%, the same die

Some lines from the reports::

  [INFO FLW-0957] Registers moved off 216 branch nets and 2 nets split to a fanout of 8, 220 buffers.
  [INFO FLW-0941] link_clk: leaves from 2.517 to 2.640 ns at slow, 1.054 to 1.127 ns at fast, 1156 delay cells in all.
  [INFO FLW-0948] 0 delay cells at the strip root: link_clk mean arrival of the strip 2.603 and 1.101 ns,
    of the partitions 2.568 and 1.206 ns at slow and fast (1.761 and 0.851 ns inside).
  skew 0.485 ns (target 0.70), insertion delay 2.958 ns (target 5.10)      (hierarchy, slow)
  skew 0.362 ns (target 0.70), insertion delay 1.430 ns (target 5.10)      (hierarchy, fast)
  PASS  exceptions   3 of 3 items passed
  fail setup/func/slow_1p08V_125C: -0.23465 ns (at least 0), u_link_reset/stages[1]$_DFF_PN0_/Q to
    u_param_commit/g_link[3].u_active_gate/u_cell_copy2/GATE; 2 of 7960 endpoints miss

What is still open
------------------

The trunk rule is worse by count. Every delay cell puts one more net above the leaves, and the
detailed router joins neighbouring cells of a delay chain with 2.6 um of Metal3, although their
guides give it Metal4 and Metal5 at each pin. Most of the 881 nets are such chains (614), the
rest are the gated trees' upper nets in the crowded north-east of the strip, where it left the
guides. Spacing the chain cells by a routing cell, or fewer chains, comes next.

The setup miss is a clock-gating check. The link reset reaches the gate copies' GATE pins
through seven sg13g2_buf_1 stages of the reset tree (3.4 ns), from a synchronizer whose leaf the
balance delayed to 2.75 ns, while the gate's CLK arrives at 1.07 ns. The flow's report at global
route, on placement parasitics, gave this path +0.250 ns. The hold misses are Q to D wires from
u_param_commit to u_err_counters with 0.24 ns of skew at fast between two gated branches (flat
timing), where the flow read +0.033 ns at global route. The 12 slew pins are data nets 1.14 ns at
slow on sign-off's maximum RC. ``electrical`` also lists 1,168 west and east ports without a
port buffer, which the floorplan leaves out on purpose (the PHYs abut). Sign-off finds nothing failing any
more under the pending rows on fanout, port skew and the abstract.

Detailed routing left five TopMetal1 shorts over u_link0 from its 6th to its 22nd pass, where
global route had given two nets a routing cell whose second track is too close to a top supply
strap. Commit 7207536 blocks such tracks for the global router. It has not run through a route.
