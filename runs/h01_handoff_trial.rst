h01: hand-off trial on databases that are not the final ones
=============================================================

``make handoff`` ran once in full, on the first rebuilt partition after commit cb9ddb7 (its
12:37 UTC database) and on a top routed on a copy of that partition's views in the top's own
work area, whose route changes were not committed. Neither database has passed sign-off, and
the partition in build/flow_link has been rebuilt since, so the folder shows only that the
views, their checks and the manifest can be made. The trial read the other work area and left
the flows alone::

  make handoff HANDOFF_FLOWS= HANDOFF_LINK_WORK=<top work area>/build/flow_link \
    HANDOFF_TOP_WORK=<top work area>/build/flow_top HANDOFF_SIGNOFF=build/handoff_work/signoff

HANDOFF_SIGNOFF named our own run of ``signoff run signoff/jbr_link.toml --only lvs,equiv``
on the same partition layout (LVS 10 of 10 items, equivalence 6 of 6). No sign-off run of this
top exists, so its check failed, as it must::

  Hand-off checks: 22 of 23 passed
  PASS  lef_gds_coiba_jbr: outline 3066.72 x 2373.84 um agrees with the GDS die area layer 189/4;
        1340 signal pins on west east north, supply pins VDD VSS on TopMetal2
  PASS  abstract_jbr_link: cmp: the delivered jbr_link.lef and the top's own are the same
  PASS  liberty (6), sdc (12), layout_jbr_link (lvs 10 of 10, equiv 6 of 6, same GDS and database)
  FAIL  layout_coiba_jbr: there is no sign-off report build/handoff_work/signoff/coiba_jbr/report.json

The delivered SDC is written at each corner from the final database, its SPEF and the project's
SDC. Each port delay takes the early or late clock arrival of the register that
``at_mean_arrival`` chose, so the file times the ports exactly as the project's SDC does. At
the slow corner the partition's reference register sees link_clk at 1.835 ns early and
2.191 ns late, against a mean of 2.013 ns. Counting from the mean alone would have moved every
port slack by 0.178 ns. Every SDC check compares the worst port slacks with the project's SDC
on the database, for example on the partition in func at slow::

  port slack in max: 0.2025 here, 0.2025 with the project's SDC
  port slack out max: 2.1364 here, 2.1365 with the project's SDC
  port slack out min: 0.4080 here, 0.4079 with the project's SDC

The trunk-rule reports went into the folder in full::

  jbr_link   link_clk   184 trunk nets, 376 leaf nets, 29 trunk nets in violation
  coiba_jbr  link_clk  1729 trunk nets, 640 leaf nets, 881 trunk nets in violation
  coiba_jbr  apb_clk    170 trunk nets, 64 leaf nets, 65 trunk nets in violation

``make handoff-bad`` then ran each check on inputs made from this folder, and all 12 failed for
their own reason: the top's LEF one micron wider and with one pin moved, a changed partition
abstract, a Liberty syntax error and a fast model marked 1.08 V, an SDC with an unmatched port,
with a reference pin, with input delays 0.5 ns later and the project's own SDC with its
``source``, and a missing, a failing and another layout's sign-off report::

  failed as it must: lef_gds outline: LEF FAIL: outline: LEF coiba_jbr is 0 0 3067.72 2373.84,
    GDS die area layer 189/4 is 0.000 0.000 3066.720 2373.840
  failed as it must: sdc shifted delays: SDC FAIL: .../shifted.sdc: the port slacks differ from
    the project's SDC's (in max, in min)
  handoff-bad: each check failed on its bad input (12 cases)

What was not checked. The top's SPEF and timing models come from the flows' extraction rules
at every corner, as the partition's views do, so the three SPEF files of a level are the same.
The netlist check rests on sign-off's reports alone: the top's failed for want of a report,
and the partition's is our own partial run, not a full sign-off.
