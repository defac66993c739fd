h04: make handoff from a clean checkout, release 1.0
===================================================

``make handoff`` in the clean checkout of run r26, after its ``make signoff``, at commit 714ab01
(the clone was fast-forwarded from 4077c8c to 714ab01, which changes no input of any stage). The
only tracked file that differs from the commit is runs/signoff.csv, as ``signoff run --record``
wrote it; the manifest says so ("1 tracked files modified"). The hand-off's own flows ran first,
in a sub-make as ``make signoff`` runs them (views-link, top-link-views, views-top), and had
nothing to do: no stage hash changed and no stage ran again.

It was run twice. The first run (451 s) started once ``make signoff`` had ended and took the top's
first sign-off report (SIGNOFF FAIL on the stale slew row, run r26); the second (416 s) ran after
the top's sign-off at 714ab01 (SIGNOFF OPEN) and is the one delivered. Both ended with 23 of 23
checks passing. The second wrote 40 files into build/handoff (251 MB) and ended::

  handoff-check: 23 of 23 passed
  MANIFEST: partition from .../jbr_link/base/6_final.odb of 2026-12-21 13:07 UTC; top from .../coiba_jbr/eco/6_final.odb of 2026-12-21 14:16 UTC
  MANIFEST: 40 files; checkout 714ab01a4861c962ad44f467c83436863ca6cf1c (1 tracked files modified)

  PASS  layout_jbr_link
    jbr_link: sign-off run .../build/signoff/jbr_link, report of 2026-12-21 13:30 UTC, signoff 1.6d, verdict PASS
      lvs: pass, 10 of 10 items passed
      equiv: pass, 6 of 6 items passed
  PASS  layout_coiba_jbr
    coiba_jbr: sign-off run .../build/signoff/coiba_jbr, report of 2026-12-21 15:07 UTC, signoff 1.6d, verdict OPEN
      lvs: pass, 10 of 10 items passed
      equiv: pass, 6 of 6 items passed
  PASS  abstract_jbr_link
    cmp: .../build/handoff/lef/jbr_link.lef and .../build/flow_top/link_views/jbr_link.lef are the same
  PASS  lef_gds_coiba_jbr
    coiba_jbr: 1340 signal pins on west east north, supply pins VDD VSS on TopMetal2, each with its label and pin shapes in the GDS

The checks are the top's and the partition's LEF read back against their GDS, the partition's
abstract compared byte for byte with the one the top was built on, each of the six Liberty files
read by OpenSTA, each of the twelve SDC files read on the delivered netlist and SPEF with no
unmatched name and the same port slacks as the project's SDC, and the netlists against the layout
by the LVS and equivalence verdicts of each level's sign-off run.

The SPEF files now differ from corner to corner (different SHA-256 for slow, typical and fast at
each level), since the views extract as sign-off does, with the corner's capacitance scale
(75811b0); record h03's were the same at every corner. Reading each SPEF on the delivered netlist,
OpenSTA finds 162 drivers in the partition and 223 in the top with no parasitics. In the
partition's slow file these are the SRAMs' unused port-A data outputs (128), the outputs of the
tree's dummy loads (33) and ``scan_mode``; in the top's slow file the outputs of the trees' dummy
loads (212) and 11 APB inputs that no cell reads (``apb_paddr[1:0]``, the byte offset, and 9
``apb_pwdata`` bits, 13 to 15, 21 to 23 and 29 to 31). Each is a pin with no wire (``sta``,
``report_parasitic_annotation -report_unannotated`` on the delivered files).

The trunk-rule reports in the folder (``trunk/``), totals::

  jbr_link   link_clk: 122 trunk nets, 380 leaf nets, 22 trunk nets in violation
  coiba_jbr  link_clk: 1582 trunk nets, 624 leaf nets, 740 trunk nets in violation
  coiba_jbr  apb_clk:  157 trunk nets, 64 leaf nets, 63 trunk nets in violation

The folder itself is a build result and is not committed; ``make handoff`` makes it again from
the committed files.
