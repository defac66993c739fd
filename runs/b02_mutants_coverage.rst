b02: mutants and coverage of the top bench
==========================================

Both ran on commit 307e0c0 (RTL and bench as in b01).

``signoff run signoff/coiba_jbr.toml --only mutants -j 6`` took 16.5 minutes::

  FAIL  mutants      1 of 2 items passed, 990 s
        fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
        note: survivors were not tried for equivalence: yosys had not finished after 15 minutes

The control draw caught 14 of 20, which meets its bar. The survivors point at checks
that the bench makes loosely or not at all: the SYNC~ request and error-report
boundaries (accepted within a window of 16 cycles), the fixed sync bits 20 and 21 and an
invalid header 11 on a fixed-1 position (never injected), lane masking after a relock
(not modelled by the bench), SNAP_STATUS bit 8 after a link reset, a shadow write that
is never committed, and F above 4 on link 2. Three survivors only drop a reset
(read_valid_q in deskew_buffer, one request synchronizer, aligned in lemc_lmfc_gen)
and may change no output; the proof that would have said so timed out. The mutant bar
stands in signoff/pending until the bench is sharpened.

``signoff run signoff/coiba_jbr.toml --only coverage -j 4`` took 7 minutes and
passed: 97.9% of lines and 96.3% of branches, with 22 points in constant functions or
code that constants switch off left uncounted.
