h02: make handoff on the final databases
========================================

``make handoff HANDOFF_FLOWS=`` was run in the main checkout at commit a5b1003, with the
documentation of this landing and the top's ECO settings not yet committed (the manifest's
"7 tracked files modified"; none of them is read by the hand-off), on the databases that sign-off
judged: the partition's layout r15 (build/flow_link, base variant; sign-off r17) and the top's
layout r19 (build/flow_top, base variant; sign-off r20). ``HANDOFF_FLOWS=`` leaves the flows
alone: the partition's folder holds layout r15 as built in a worktree and copied in, and its
stage hashes no longer match the committed flow's comments, so the flows would have rebuilt it.
The run is therefore not from a clean checkout; ``make handoff`` in a fresh clone builds both
levels first (see r21).

It wrote 40 files into build/handoff (250 MB) and ended::

  handoff-check: 23 of 23 passed
  MANIFEST: 40 files; checkout a5b10038d6a611b0e4de4fd0a585c3941c484cd9 (7 tracked files modified)

The checks (``CHECKS.txt``): each level's LEF read back against its GDS, the partition's abstract
against the one the top was built on, the six Liberty files read by OpenSTA, the twelve
standalone SDC files (level, mode, corner) read on the delivered netlist and SPEF with the same
port slacks as the project's SDC, and each level's netlist against its layout by the LVS and
equivalence verdicts of its sign-off run::

  PASS  layout_coiba_jbr
    coiba_jbr: sign-off run /work/main/build/signoff/coiba_jbr, report of 2026-12-20 22:30 UTC, signoff 1.6d, verdict OPEN
      lvs: pass, 10 of 10 items passed
      equiv: pass, 6 of 6 items passed

The trunk-rule reports of both levels are in the folder in full (``trunk/``); their totals::

  jbr_link   link_clk: 122 trunk nets, 376 leaf nets, 18 trunk nets in violation
  coiba_jbr  link_clk: 1756 trunk nets, 660 leaf nets, 908 trunk nets in violation
  coiba_jbr  apb_clk:  161 trunk nets, 64 leaf nets, 69 trunk nets in violation

Still weak: the SPEF files of a level are the same at every corner, since the flows extract with
one rule set and sign-off scales the capacitance by corner (signoff/pending, handoff).
