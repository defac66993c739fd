r15: jbr_link hold and slew closed at their cause
=================================================

The partition was rebuilt from the placement of the RTL at cb9ddb7 with the back end of
commits d4fae3b and 9e56665 (``make views-link LINK_BACK_CORES=6``, placement on 4 threads,
the later stages on 6). The reference is the same RTL through the flow of cb9ddb7, built on 4
and 8 threads, whose routed layout we copied and judged with ``signoff run signoff/jbr_link.toml
--only timing``.

.. image:: images/r15_jbr_link_routed.png

Cause
-----

The reference met hold at global route and missed it at sign-off, on the north pin registers
that are timed against a change 0.3 ns before the mean clock edge::

  global route, flow's estimate     hold +0.009 ns at fast, setup +0.008 ns at slow
  sign-off                          hold -0.067 ns, cfg_offset[2] to offset_q[2]/D, 12 endpoints
                                    setup -0.045 ns, cfg_did[7] to did_q[7]/D
                                    slew 27 pins over, worst u_xbar/place8217/A 1.266 ns
                                    capacitance u_deskew0/u_sram_low/u_macro/B_DOUT[26] 78.65 fF (64)

We compared each of these endpoints at global route and at sign-off, with the committed SDC
read afresh in both. On the offset and lemc_start registers, 24 to 305 um from their pins,
the data arrival moved by 0.03 ns at most (offset_q[2]: 0.973 and 0.972 ns), so the delay
cells did not lose their delay. On the longest input paths (420 to 570 um) it fell by 0.04 to
0.12 ns. The main loss is on the capture clock: offset_q[2] is clocked 0.069 ns later at
sign-off, against 0.033 ns for the mean arrival that the budget counts from. Most of it
(0.045 ns) is one stage, the leaf buffer at the far end of a 0.26 pF branch net on Metal4 and
Metal5 (``clkbuf_leaf_101``, 0.134 ns at global route and 0.179 ns at sign-off).

The branch net is slow because the flow's wire model is wrong for this layout. Fitted per layer
against sign-off's extraction of the reference (22,163 routed nets), the extraction gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted C (fF/um)
     - Platform C (fF/um)
     - Extracted R (ohm/um)
     - Platform R (ohm/um)
   * - Metal2
     - 0.150
     - 0.169
     - 0.44
     - 2.54
   * - Metal3
     - 0.146
     - 0.183
     - 0.44
     - 1.54
   * - Metal4
     - 0.144
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 0.165
     - 0.086
     - 0.44
     - 0.68

Vias are 20 ohm a cut in the kit and 2 ohm in the platform's model, and sign-off scales the
capacitance by 1.12 at slow and 0.88 at fast. The long clock branches and the long crossbar
nets run on Metal5, whose capacitance the flow took at half, so both the late leaves and the
slew misses (a sg13g2_a22oi_1 driving 394 um of Metal5) were hidden from repair.

Fix
---

From the tree on, the flow's estimates use the fitted values with sign-off's via resistances
and corner scaling (flow/jbr_link/parasitics.tcl through LAYER_PARASITICS_FILE, placement
unchanged). On the reference's global-route database the fitted model reads hold -0.063 ns
at fast (sign-off -0.067 ns) and setup -0.082 ns at slow (sign-off -0.045 ns), where the
platform's read +0.007 and +0.010 ns. Since the model now covers what the old margins stood
for, the hold margin went from 0.12 to 0.06 ns.

The north pin registers sit in a narrow window: the derates act on their whole clock path,
because the reference register of the port budget shares only the clock port with them. Tree
repeaters every 200 um instead of 100 shorten the mean insertion from 2.19 to 1.68 ns at slow
and from 1.02 to 0.79 ns at fast. In a trial with the platform's wire model, that widened the
window (hold at fast plus setup at slow over 2.7) of the worst registers by about 0.05 ns at
global route.

For the trunk rule, cells on one trunk net are moved a routing cell apart after the tree
(41 moved). In the reference, nine nets in violation had two cells 3.4 to 5.2 um apart; in
r15 no net in violation has two cells closer than 7.3 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference (flow cb9ddb7)
     - r15 (flow 9e56665)
   * - setup, slow, sign-off
     - -0.045 ns
     - +0.061 ns
   * - hold, fast, sign-off
     - -0.067 ns (12 endpoints)
     - +0.006 ns
   * - pins over the slew limit (1.0 ns)
     - 27, worst 1.266 ns
     - 0
   * - pins over the capacitance limit
     - 2 (SRAM B_DOUT)
     - 0
   * - hold / setup at global route, flow's report
     - +0.009 / +0.008 ns
     - +0.030 / -0.005 ns
   * - register insertion at slow (views' extraction)
     - 2.127 to 2.348 ns
     - 1.599 to 1.826 ns
   * - register insertion at fast
     - 0.983 to 1.125 ns
     - 0.741 to 0.886 ns
   * - trunk nets in violation
     - 29 of 184
     - 18 of 122
   * - utilization
     - 52.7%
     - 52.11%

Detailed routing ended with 0 violations and no antenna repair was needed. From the sign-off
run and the project's checks on ``6_final.odb``::

  figures: period_ns=7.5 setup_slack_ns=0.061154 hold_slack_ns=0.005734
  PASS  clocks       10 of 10 items passed
  utilization 52.11% (target 53% within 2 points)              UTILIZATION PASS
  122 trunk nets, 376 leaf nets, 18 trunk nets in violation     TRUNK FAIL

The sign-off run also flags the two pending rows for partition hold and slew, since nothing
fails under them any more.

A full ``signoff run signoff/jbr_link.toml -j 6`` on this layout ended::

  PASS  drc          3 of 3 items passed, 2247 s
  PASS  lvs          10 of 10 items passed
  PASS  routing      6 of 6 items passed
  FAIL  bench        13 of 15 items passed
        fail run/test=skew: BENCH FAIL (286 errors), after: ERROR cycle 859: link 0: no ILAS 161 cycles after SYNC~ release
        fail run/test=phase: BENCH FAIL (88 errors), after: ERROR cycle 1968: link 0: no ILAS 1270 cycles after SYNC~ release
  FAIL  record       11 of 15 items passed
  SIGNOFF FAIL jbr_link (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, electrical, record

The two bench runs fail on the RTL itself, so coverage, mutants and gatesim, which run the same
bench, fail with them; none of these depends on the layout. Slack and electrical fail only on
the stale pending rows. Record compares cell area (406,100 um2), power (77.6 mW), timed
endpoints (13,822) and wire length (1.31 m) with the figures of r13, which are no longer
those of this RTL. The other checks passed, IR drop and the die-area goal among them.

The ECO stage is not needed for hold or slew on this layout, so views-link does not depend on
it. Its incremental reroute was not run here.

A trial build from the same placement (tree and global route on 2 threads, routing on 6) also
moved trunk cells 2.5 um clear of the TopMetal1 strap via columns (253 cells) and pulled leaf
buffers within 120 um of their branch buffer instead of 200 um (45 leaves). At sign-off it
gave hold +0.017 ns and setup +0.068 ns, but 27 trunk nets in violation and two SRAM outputs
over their 64 fF limit (u_deskew1/u_sram_high B_DOUT[3] at 67.1 fF), so it was not kept. In
r15 the most loaded SRAM output has 58.3 fF.

Write side of row 17
--------------------

The W0 and W0P registers through the aligner and the descrambler into the deskew buffer's W2
registers (146 endpoints) meet setup at slow with room to spare. The worst path starts at the
aligner's slip register: +1.235 ns on the placed database (ideal clock) and +1.271 ns after the
tree with propagated clocks (u_rxc1/slip_q[6] to u_deskew1/wr_data_q[22]).

SRAM clocks and inputs
----------------------

Measured on the routed layout with sign-off's extraction. The unshared clock runs from the
buffer where an SRAM clock pin and one of its registers part. Each pin has two to four such
points, so the table gives the range over its registers.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Pin side, slow (ns)
     - Register side, slow (ns)
     - Pin side, fast (ns)
     - Register side, fast (ns)
   * - u_deskew0/u_sram_high A_CLK
     - 0.150 to 0.800
     - 0.152 to 0.797
     - 0.080 to 0.376
     - 0.071 to 0.365
   * - u_deskew0/u_sram_high B_CLK
     - 0.131 to 0.761
     - 0.139 to 0.820
     - 0.065 to 0.351
     - 0.066 to 0.381
   * - u_deskew0/u_sram_low A_CLK
     - 0.137 to 0.802
     - 0.149 to 0.888
     - 0.068 to 0.370
     - 0.072 to 0.409
   * - u_deskew0/u_sram_low B_CLK
     - 0.172 to 0.870
     - 0.161 to 0.822
     - 0.094 to 0.412
     - 0.076 to 0.379
   * - u_deskew1/u_sram_high A_CLK
     - 0.166 to 0.846
     - 0.155 to 0.839
     - 0.093 to 0.405
     - 0.075 to 0.397
   * - u_deskew1/u_sram_high B_CLK
     - 0.148 to 0.503
     - 0.153 to 0.517
     - 0.078 to 0.235
     - 0.075 to 0.246
   * - u_deskew1/u_sram_low A_CLK
     - 0.149 to 0.842
     - 0.161 to 0.849
     - 0.070 to 0.384
     - 0.076 to 0.400
   * - u_deskew1/u_sram_low B_CLK
     - 0.132 to 0.464
     - 0.143 to 0.563
     - 0.064 to 0.212
     - 0.068 to 0.271

Hold slack at fast with the delay cells in place, worst pin of each group over the four SRAMs:

.. list-table::
   :header-rows: 1

   * - Group
     - Hold at fast (ns)
     - Worst pin
   * - A_DIN
     - +0.031
     - u_deskew1/u_sram_high A_DIN[15]
   * - A_ADDR
     - +0.048
     - u_deskew0/u_sram_high A_ADDR[2]
   * - A_MEN, A_WEN
     - +0.205, +0.209
     - u_deskew0/u_sram_low
   * - B_ADDR
     - +0.027
     - u_deskew0/u_sram_low B_ADDR[1]
   * - B_REN
     - +0.097
     - u_deskew1/u_sram_high
   * - B_MEN
     - +0.107
     - u_deskew1/u_sram_high

Open
----

The trunk rule still fails on 18 nets. Twelve carry 2.6 to 7.6 um of Metal3 in pieces of 2.1
to 5.0 um, three nets with a dummy load carry 10.9, 13.2 and 27.6 um on Metal2 and Metal3,
two top-level nets carry 5.7 um on Metal2 and 6.0 um on Metal3, and the root net (link_clk,
whose port is on Metal2) carries 6.0 um of Metal3. Where these pieces lie against the guides
was not traced. Hold at fast has 0.006 ns to spare, so a change of the tree or of the north
pin paths needs a sign-off timing run before it lands.
