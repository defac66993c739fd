h03: make handoff on the final databases after the top's ECO
============================================================

As h02, ``make handoff HANDOFF_FLOWS=`` in the main checkout at commit 6a0e593, with this landing's
switch of the top's views, checks, hand-off and sign-off to the ECO's variant not yet committed
(the manifest's "11 tracked files modified"), on the partition's layout r15 (sign-off r17) and
the top's layout r22 (the variant ``eco``, sign-off r22). The flows were left alone, so the run is
not from a clean checkout.

It wrote 40 files into build/handoff (251 MB) and ended::

  handoff-check: 23 of 23 passed
  MANIFEST: 40 files; checkout 6a0e593d7cb1016b1205b605b447e2ebe3cf9384 (11 tracked files modified)

  PASS  layout_coiba_jbr
    coiba_jbr: sign-off run /work/main/build/signoff/coiba_jbr, report of 2026-12-20 23:45 UTC, signoff 1.6d, verdict OPEN
      lvs: pass, 10 of 10 items passed
      equiv: pass, 6 of 6 items passed

The trunk-rule reports in the folder (``trunk/``), totals::

  jbr_link   link_clk: 122 trunk nets, 376 leaf nets, 18 trunk nets in violation
  coiba_jbr  link_clk: 1756 trunk nets, 660 leaf nets, 893 trunk nets in violation
  coiba_jbr  apb_clk:  161 trunk nets, 64 leaf nets, 68 trunk nets in violation

The SPEF files of a level are still the same at every corner (signoff/pending, handoff).
