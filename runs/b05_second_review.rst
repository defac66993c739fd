b05: the bench after the second review, mutants and coverage at RTL freeze
==========================================================================

The six cases of the second plan review (doc/design_review.rst, rows 11 to 16) changed the
design in three places: each 204C lane now finds the block boundary from the sync headers, the
link sequencer holds CGS until both lanes are released, and the top reports each lane's write
phase and holds commits for SYSREF until the link is aligned. The bench was rewritten for words
that are not block aligned and got the runs ``align``, ``lane_loss`` and ``phase``. ``samples``
and ``scramble`` were folded into the other runs, because sign-off takes at most 12 runs.

A first version of the aligner had a register after the shifter. It made the pins-to-write
latency 5 edges against the limit of 4, so the register was removed and the shifter now feeds
the W1 logic directly (``make latency``: A_DIN 4 of 4). The bench had been written against the
registered version and failed all 12 runs on the RTL by exactly one cycle in every lane event,
for example::

  ERROR cycle 1520: APB read 134: 00030d09, expected 00030e0a

After the bench moved to the unregistered timing, all 12 runs passed. The first mutant run left
two new survivors in the control draw, each in one instance only: bit 2 of
``u_link0.u_rxc1.invalid_count_q`` stuck at 0, and ``frame_change`` of link 0 stuck at 0. The
bench then broke block lock on all eight lanes and changed F, K or E on every link after
alignment, and both were caught.

.. list-table::
   :header-rows: 1

   * - Check (``signoff run signoff/coiba_jbr.toml --only ...``)
     - b04
     - before the two tests (commit eb5b203)
     - b05 (commit fa867ed)
   * - bench runs
     - 11 of 11
     - 12 of 12
     - 12 of 12
   * - mutants, all draw (bar 26 of 30)
     - 28
     - 29
     - 29
   * - mutants, control draw (bar 14 of 20)
     - 20
     - 18
     - 20
   * - lines covered
     - 99.8%
     - 99.6%
     - 99.6%
   * - branches covered
     - 99.0%
     - 98.6%
     - 98.6%

The one survivor, ``read_valid_q`` of a deskew buffer without its reset, cannot be seen at any
port. Without the reset it still loads ``read_enable_q``, which is reset, at the first edge in
reset, so only the crossbar's window register can take one stale word, which has left the
crossbar by r0 + 4. The link is in CGS until both lanes are released, at least 64 cycles after
r0, so the word never reaches the transmit stage. Per-cycle traces of the east pins over the
whole ``link_reset`` run were identical with and without the mutant.

The unit benches pass: ``make unit-rx`` (3 benches, 5 bad switches failing), ``make
unit-tx-replay`` (5 model cases, 2 bad cases failing) and ``make unit-top`` (phase capture, the
offset fault at the range edges, commits before alignment, with its bad switch failing). The
model's 43 self-tests pass. Synthesis gives 18,118 cells for ``jbr_link`` and 14,443 own cells
for the top, without ABC buffers.
