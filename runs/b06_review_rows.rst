b06: the bench after review rows 17 and 18
==========================================

Commit cb9ddb7 changed the receive side in two ways. The W1 registers of ``rxc_lane`` are gone,
so a block whose last word is on the west pins in cycle t is written at the edge that ends t+2
and a bit held in W0P reaches the SRAM at the fourth edge after its cycle on the pins (row 17).
The read window moves with it to t+3 <= c_L + 2 + R + p <= t + 32E + 1, and the top's fault
arithmetic takes R - 1. ``release_ctrl`` now times each lane's block 0 against the read pointer,
and an offset fault is a not-ready condition of the link sequencer (row 18).

Cause
-----

The bench, the unit benches and the model still predicted the write at t+3. On the new RTL ten
of the twelve runs passed unchanged, because only reads at the edges of the window see the
difference. ``skew`` and ``phase`` failed, both because the link now stays in CGS where the old
bench expected user data::

  ERROR cycle 859: link 0: no ILAS 161 cycles after SYNC~ release
  ERROR cycle 1968: link 0: no ILAS 1270 cycles after SYNC~ release

Fix
---

The model writes one cycle earlier, and its release unit notes each lane's slack at block 0 and
holds the link in CGS with the same rule as OFFSET_FAULT. We tested that rule against both
lanes' read windows for every phase, R and skew up to 16E at E = 1 and 3, and the pointer's
fault against the phase formula. The model harness takes a commit or a realignment in mid-run.
While we were at it, the late margin of ``write_margin`` turned out one cycle generous and now
ends at the overwrite edge. The five committed case files came out identical under the new
timing, since latency for a given R is unchanged. A sixth case, ``link_fault``, has the lanes at
phases 13 and 17 with R = 16 and is replayed on ``jbr_link``.

In the top bench the expected source reads one cycle earlier, and a link counts as ready only
without an offset fault, taken from the rule of OFFSET_FAULT. The runs cover the two rows:

- ``align`` reads links 0 and 1 (slips 40, 17, 65 and 0) in the first cycle after the write
  edge and, after a commit, in the last cycle before the next EMB's write, so a block written
  one edge late or early is read wrong.
- ``link_reset`` resets the link in mid-traffic so that link 3's lanes sit at phases 13 and 17
  on the free-running grid, with a receiver that raises SYNC~ without waiting for SYSREF. The
  link must stay in CGS with both lanes released until SYSREF aligns it to phases 1 and 5, and
  then go through ILAS to user data with correct samples.
- ``phase`` commits R = 14, 10 and 13 on link 0 (phases 10 and 14) in user data. Each returns
  the link to CGS and holds it there. R = 15 and 9 then read a lane in the first and the last
  cycle of its window. Links 0 and 3 run F = 1 with scrambling on and send DID = 0xFC and
  M - 1 = 0xFC, which must stay data characters in the ILAS.
- ``skew`` keeps lanes at the rule's limit of 16E at E = 1 and 3, and shows a link at a skew of
  30 that R = 30 could read from one EMB but that the offset fault holds in CGS.

Mutant 99 of the partition's earlier draw (101 in this one) holds the data-state gate of the
character replacement at 1, so that with scrambling on an ILAS octet of 0xFC at a frame end
would leave as /F/. It acts only on the first octet of a lane word, where the ILAS carries
configuration octets 2, 6 and 10. A DID of 0xFC (slot 2) did not catch it, so the ``phase``
run also sends M - 1 = 0xFC, which with F = 1 is a frame end in slot 0. No set rule ties M to F,
so the design accepts M = 253.

The unit bench of ``rxc_lane`` now drives a deskew buffer with the kit's SRAM model and checks
the SRAM array at the write edge of every block. At slip 17, bits 63 to 49 come from W0P and are
written at their fourth edge and the rest at their third. At slip 65 this is bits 63 to 1, and at
slip 0 every bit comes from W0. Each bit was seen changing in the array at exactly its edge in at
least 137 blocks per slip. ``release_ctrl_tb`` checks ``offset_fault`` in every cycle over nine
cases of offset and skew, and ``top_units_tb`` moves the OFFSET_FAULT edges to R = 14/15 and
9/10 for phases 10 and 14.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - new RTL, bench of b05
     - b06
   * - bench runs (top)
     - 10 of 12
     - 12 of 12
   * - bench runs on the RTL before cb9ddb7 (commit 56d79e1's bench)
     - -
     - ``align``, ``link_reset``, ``phase`` and ``skew`` fail, ``workload`` and ``commit`` pass, the other six not run
   * - partition mutants, all draw (bar 26 of 30)
     - not run
     - 30 (7 more proved equivalent)
   * - partition mutants, control draw (bar 14 of 20)
     - not run
     - 18
   * - top mutants, all draw (bar 26 of 30)
     - not run
     - 29 (4 more proved equivalent)
   * - top mutants, control draw (bar 14 of 20)
     - not run
     - 20 (2 more proved equivalent)
   * - lines covered, partition and top
     - not run
     - 100% (513 of 513), 99.8% (960 of 962)
   * - branches covered, partition and top
     - not run
     - 100% (168 of 168), 98.9% (349 of 353)
   * - ``make unit-rx``, ``unit-tx``, ``unit-top``
     - not run
     - all pass, and each of the 12 bad switches and bad cases fails
   * - ``make model-test``
     - 43 tests
     - 51 tests pass

Lines from the runs on the RTL before cb9ddb7, which show that the new checks see the old
timing and the missing fault::

  ERROR cycle 668: link 0 lane 0: user octet 0 (EMB position 0) is c4, expected d3
  ERROR cycle 1520: link 3: ILAS starts in cycle 1520, but lane_valid was 11 and the offset fault 1 in cycle 1514
  ERROR cycle 2422: link 0: offset fault at R = 14, but the link left CGS
  tests/cases/link_fault.hex: txb checked in 596 cycles, sts in 600 cycles, 815 mismatches

The figures come from ``signoff run signoff/jbr_link.toml --only lock,design,bench,coverage,mutants``
and the same for ``signoff/coiba_jbr.toml``, on the bench of commit c2187a9. The first top run,
on the bench before that commit, left mutant 12 of the top's draw alive and reached 98.6% of the
branches::

  12,all,survived,,"rtl/release_ctrl.sv:132: u_link2.u_release.slack[0] stuck at 0 in 'slack[1] != last_pos', in the logic of u_link2.u_release.offset_good (Yosys's $ne, pin A, bit 0 of 8)"

It only acts when lane 1 is the early lane and is read on its own write edge, so the ``phase``
run now commits R = 1, 0 and 3 on link 2, whose lane 1 arrives one cycle before lane 0. R = 0
also covers the top's offset arithmetic for R below 1. The mutant was caught by ``phase`` in the
second run. These survivors remain::

  96,control,survived,,rtl/deskew_buffer.sv:18: u_deskew1.wr_en_q is never reset
  104,control,survived,,"rtl/txb_link_fsm.sv:95: u_link_fsm.reinit stuck at 0 in '!reinit', in the logic of u_link_fsm.cgs_whole_q"
  4,all,survived,,rtl/deskew_buffer.sv:65: u_link1.u_deskew1.read_valid_q is never reset

The first two are the partition's survivors 94 and 102 of the earlier draw, and the third is the
top's ``read_valid_q``. The bench does not reach them. The proofs and unit benches under
``tests/proofs`` address them, and this record did not run those.

What failed or went unchecked
-----------------------------

The main bench cannot look inside the design, so it checks the write edge of a block through
the data that R reads at both ends of the window. The bit-level edge is checked only in the unit
bench. The bench takes the offset fault as standing whenever both lanes are released. From
reading ``release_ctrl``, a slack noted at a block 0 between a ``cfg_load`` and the pointer
reload that follows it stays stale for one period, and with R = 0 the lanes can be released one
cycle before the next block 0 refreshes it. No run places a block 0 there, so that cycle is not
simulated.

With the offset fault as a not-ready condition, a lane skew above 16E can no longer be used,
because the rule then takes the later lane for the early one and rejects every R that reads
both lanes from one EMB (the ``skew`` run shows this at a skew of 30). The specification still
says that a valid R exists up to a skew of 32E - 2. Its example for phases 10 and 14 also
says that R = 14 reads lane 1 from the previous EMB. With the new write edge R = 14 reads lane 1
on its write edge, and R = 13 is the one that reads the previous EMB.
