b03: the bench sharpened for the mutant survivors
=================================================

On commit 0ed5bae, with eleven bench runs (a new run, frames, covers F = 5, 7, 10
and 12), two runs of ``signoff run signoff/coiba_jbr.toml --only mutants -j 6``
gave the same result, and ``--only coverage -j 4`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - b02 (commit 307e0c0)
     - b03 (commit 0ed5bae)
   * - mutants, all draw (bar 26 of 30)
     - 20
     - 25
   * - mutants, control draw (bar 14 of 20)
     - 14
     - 18
   * - lines covered
     - 97.9%
     - 99.8%
   * - branches covered
     - 96.3%
     - 99.0%

Nine survivors are now caught: the bench follows the lane receivers' lock rules and
predicts masking after a relock exactly (13, 99), injects fixed sync bits 20 and 21
and a header 11 on a fixed-1 position (92, 107), checks SNAP_STATUS bit 8 after a link
reset (10), ILAS on the multiframe grid after a second commit and after an on-grid
SYSREF (18, 21), and runs F = 7 on link 2 (27, 98).

Seven survive. Reading the RTL, 3 and 26 change no output (the two nibbles of an octet
always share a group select), nor does 12 (the hold arm of a saturating counter whose
bit 0 is already 1) or 106 (the forced match only zeroes a step count that is not read
in READY and DONE). 4, 5 and 96 remove a reset that the two-edge reset synchronizer
always supplies. signoff's equivalence proof, which would set such mutants aside,
timed out after 15 minutes in both runs, so the bar stays in signoff/pending with
this reasoning. What the bench still leaves uncovered: a second snapshot that waits
for the previous acknowledge (apb_regfile), and the scan_mode arm of reset_sync.
