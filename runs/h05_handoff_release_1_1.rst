h05: make handoff from a clean checkout, release 1.1
====================================================

``make handoff`` in the clean checkout of run r30, after its ``make signoff``, at commit 5778426
(00:14 to 00:26 UTC, beside the two release runs of r30). The only tracked file that differs from
the commit is runs/signoff.csv, as ``signoff run --record`` wrote it; the manifest says so ("1
tracked files modified"). The hand-off's own flows ran first, in a sub-make as ``make signoff``
runs them, and had nothing to do: no stage hash changed and no stage ran again. It wrote 40 files
into build/handoff (252 MB) and ended::

  PASS  layout_jbr_link: LAYOUT PASS: jbr_link
  PASS  layout_coiba_jbr: LAYOUT PASS: coiba_jbr
  handoff-check: 23 of 23 passed
  MANIFEST: partition from .../jbr_link/base/6_final.odb of 2026-12-21 21:20 UTC; top from .../coiba_jbr/eco/6_final.odb of 2026-12-21 23:26 UTC
  MANIFEST: 40 files; checkout 5778426f4e3e5e574dcd3ecf264997aadd1972f1 (1 tracked files modified)

The checks are those of record h04: each level's LEF read back against its GDS, the partition's
abstract compared byte for byte with the one the top was built on, the six Liberty files read by
OpenSTA, the twelve SDC files read on the delivered netlist and SPEF with no unmatched name and
the same port slacks as the project's SDC, and the netlists against the layout by the LVS and
equivalence verdicts of each level's sign-off run (the partition's PASS, the top's OPEN).

In ``sdc/coiba_jbr_func_slow.sdc`` the ``link_clk`` register that the port delays count from has
a late arrival of 2.6797 ns (h04: 2.5885 ns), so the west inputs' 2.7 ns becomes an input delay of
5.3797 ns and the east outputs' 2.7 ns an output delay of 0.0203 ns; the mean arrivals are
2.4624 ns on ``link_clk`` and 2.3450 ns on ``apb_clk``.

The trunk-rule reports in the folder (``trunk/``) are run r30's::

  jbr_link   link_clk: 122 trunk nets, 380 leaf nets, 19 trunk nets in violation
  coiba_jbr  link_clk: 1625 trunk nets, 633 leaf nets, 797 trunk nets in violation
  coiba_jbr  apb_clk:  146 trunk nets, 64 leaf nets, 56 trunk nets in violation

The unannotated drivers of each SPEF, which record h04 counted, were not counted again here. The
folder itself is a build result and is not committed; ``make handoff`` makes it again from the
committed files.
