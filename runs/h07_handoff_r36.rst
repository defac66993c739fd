h07: make handoff after run r36, 25 hand-off checks
===================================================

``make handoff`` in run r35's checkout at commit cd079c7, after r36's ``make signoff``, from 19:56
to 20:05 UTC. The only tracked file that differs from the commit is runs/signoff.csv, as
``signoff run --record`` wrote it, and the manifest says so. ``make handoff`` ran the flows' make
targets with ``make signoff``'s ``TOP_VIEWS``; they found every stage's inputs unchanged and built
nothing. It ended::

  handoff-check: 25 of 25 passed
  MANIFEST: partition from .../jbr_link/base/6_final.odb of 2026-12-22 16:24 UTC; top from .../coiba_jbr/eco/6_final.odb of 2026-12-22 19:31 UTC
  MANIFEST: 40 files; checkout cd079c7e2bbdf158e9fdf2f6313208b70a21ff5b (1 tracked files modified)

The partition's database is run r35's (clean checkout); the top's is run r36's ECO. ``make
handoff-bad`` was not run again: its checks and cases are those of record h06, where each of the
13 bad cases failed, and no commit since has changed them.
