h06: make handoff after run r34, 25 hand-off checks
===================================================

``make handoff`` in the checkout of runs r33 and r34, at commit e176d19, after r34's ``make
signoff``. The only tracked file that differs from the commit is runs/signoff.csv, as ``signoff
run --record`` wrote it, and the manifest says so ("1 tracked files modified").

The first attempt, chained after ``make signoff`` (15:11 UTC), stopped in the top's global route:
the ``make images-routed-top`` started in the same checkout without ``make signoff``'s
``TOP_VIEWS`` had changed the top's synthesis hash, both runs rebuilt the top from synthesis at
once, and one of them could not find the other's log (``mv: cannot stat .../5_1_grt.tmp.log``).
Both were stopped (record r34). The second, ``make handoff HANDOFF_FLOWS=`` (15:25 to 15:32 UTC),
takes the databases as they are, which the integration notes give as the way to use a checkout
whose flows have run: the partition's routed database of r33 and the top's ECO database of r34
(eco/6_final.odb, written at 14:49 and not touched since). It wrote 40 files (252 MB) and ended::

  PASS  liberty_corners_jbr_link: LIBERTY-CORNERS PASS: 372 clock-to-output arcs in order; the nearest, txb_l2_data[1] cell_fall, 1.7360 / 1.1355 / 0.8054 ns
  PASS  liberty_corners_coiba_jbr: LIBERTY-CORNERS PASS: 1428 clock-to-output arcs in order; the nearest, txb_l14_data[1] cell_fall, 2.7148 / 1.7738 / 1.2542 ns
  ...
  PASS  layout_jbr_link: LAYOUT PASS: jbr_link
  PASS  layout_coiba_jbr: LAYOUT PASS: coiba_jbr
  handoff-check: 25 of 25 passed
  MANIFEST: partition from .../jbr_link/base/6_final.odb of 2026-12-22 12:58 UTC; top from .../coiba_jbr/eco/6_final.odb of 2026-12-22 14:49 UTC
  MANIFEST: 40 files; checkout e176d19275619b6de8306156ec6b10581777e31d (1 tracked files modified)

The checks are those of record h05 and the two corner-order checks of the timing models
(scripts/handoff/check_liberty_corners.py): every clock-to-output arc of each level's models
faster at typ than at slow and at fast than at typ, at the first point of its table. Its bad case,
the slow model given as the fast one, is one of the 13 cases of ``make handoff-bad``, run in the
same checkout after the folder was made (rc 0, "handoff-bad: each check failed on its bad input
(13 cases)")::

  failed as it must: liberty corners, slow model as fast: LIBERTY-CORNERS FAIL: 372 of 372 clock-to-output arcs are not faster at typ than at slow and at fast than at typ

On r33's views (the same partition, the top before its diodes
were joined) the two checks passed with the same figures.

The trunk-rule reports in the folder (``trunk/``) are run r34's (19, 800 and 56 nets in
violation). The folder is a build result and is not committed; ``make handoff`` makes it again
from the committed files.
