r39: the delay chains in rows, routed; stopped in the top's ECO stage
=====================================================================

``make signoff`` at commit 42e66bd in run r37's checkout, from 23:20 UTC. The commit puts run r38's
last form into the flow: each delay chain of the balance laid against its load
(flow/coiba_jbr/clock_balance.tcl), the spine and the two-pin clock nets whose pins lie within
1.5 um left out of global routing (global_route.tcl, global_route_repair.tcl), and 60 passes
against overflow (route.mk). The partition's stages and the top's up to its placement had their
inputs unchanged and were not run again (they are r37's, from a clean checkout); the top ran from
its clock tree stage. The run was stopped at 23:52, in the top's ECO stage, once the routed
database had been read (below); the partition's sign-off run, which ``make signoff`` starts
beside the top, was stopped with it.

The top's stages, as in the r38 trial (the clock tree stage wrote the same figures)::

  clock tree     783 delay chains laid in a row: 529 against their load, 254 near it (at most 12.0 um away)
                 hold repair: 574 endpoints, 565 hold buffers (r37: 589 and 561)
  global route   0 overflow after 53 passes, 468 s
                 at slow: data +0.747 ns (r37 +0.753), feeds +0.384 ns (r37 +0.392)
                 hold at fast +0.045 ns (r37 +0.023); 3 slew pins (r37 0)
  detailed route 0 violations after its antenna rounds, 1,011 s

The trunk report (scripts/trunk_report.py) on the routed database before the ECO (base/6_final.odb)::

  coiba_jbr  link_clk: 1625 trunk nets, 633 leaf nets, 748 trunk nets in violation   (r37: 800)
  coiba_jbr  apb_clk:  146 trunk nets, 64 leaf nets, 46 trunk nets in violation      (r37: 56)

by the cells that drive them: 479 and 14 leaf delay nets (r37: 528 and 18), 69 and 12 branch
delay nets (40 and 9), 185 and 16 of the tree builder (210 and 23), 2 of the fanout split and 13
and 4 others.

Why the chains' nets still miss
-------------------------------

The wires of three nets in violation, read from the database::

  link_clk_leaf_delay0_net: sg13g2_dlygate4sd1_1 X (1601.42-1602.09) to sg13g2_buf_2 A (1603.99-1604.38), both MX
    Metal3 1601.66 to 1604.26 um: 0.17 um past the allowance round the output pin
  link_clk_leaf_delay1020_net: sg13g2_buf_2 X (1631.71-1632.28), R0, to a leaf buffer's A (1634.01-1634.95)
    Metal3 1631.90 to 1634.50 um: 0.22 um past the output's allowance, 0.11 um short of the input's
  link_clk_leaf_delay1007_net: a chain laid one row away from its load: 6.0 um of Metal2 between the rows

In both first nets the sg13g2_buf_2 stands in its row's own orientation, with its input on the far
side from the cell that drives it. The chain step had turned it; the orientations of the 1,210
chain cells after each stage::

  clock tree (4_1_cts.odb)      R0 354, MX 430, MY 195, R180 231
  global route (5_1_grt.odb)    R0 559, MX 651
  detailed route, final         R0 559, MX 651

The chain cells were held only to the end of the clock tree stage. The global route stage
legalizes the placement again (global_route.tcl does so after it places the partitions' diodes),
and there every chain cell came back to its row's orientation; which call turned them was not
traced. Commit e315faa keeps the chain cells held to the end of the flow (run
r40). The 254 chains laid near their load, not against it, keep one net each whose pins lie apart
(the third net above).

A second fault came out when run r40 first started at commit e315faa, which keeps the chain cells
held: the global route stage's placement check failed (DPL-0033) on 97 overlaps (the 20 read were each between two
chain cells) and 3 chain cells outside the rows. The chain step's check of a place let pass every
span taken without an owner, so chains were laid over other cells and over each other (record
r38). In r39 the legalizer of the global route stage had moved those cells apart, since they were
no longer held. Commit 9754d1e mends the check, and r40 starts again on it.
