b07: proofs and unit benches for the surviving mutants
======================================================

The mutant runs on commit 347d59b, the last one before the write side lost its W1
registers, left three survivors in the partition's control draw and one in the top's
all draw::

  jbr_link   PASS mutants 2 of 2 items passed, 672 s
    94,control,survived,,rtl/deskew_buffer.sv:18: u_deskew1.wr_en_q is never reset
    99,control,survived,,"rtl/txb_lane.sv:98: u_txb0.data_r5 stuck at 1 in 'data_r5 && frame_end_r5[s]', in the logic of u_txb0.k_replaced"
    102,control,survived,,"rtl/txb_link_fsm.sv:95: u_link_fsm.reinit stuck at 0 in '!reinit', in the logic of u_link_fsm.cgs_whole_q"
  coiba_jbr  PASS mutants 2 of 2 items passed, 1518 s
    4,all,survived,,rtl/deskew_buffer.sv:65: u_link1.u_deskew1.read_valid_q is never reset

The partition caught 30 of 30 in the all draw and 17 of 20 in control, and the top 29 of
30 and 20 of 20, so both bars hold. ``deskew_buffer.sv`` and ``txb_link_fsm.sv`` did not
change in the RTL commit that followed (cb9ddb7), so the unit results carry over. The
partition proof reads ``jbr_link.sv``, ``release_ctrl.sv`` and ``rxc_lane.sv`` as they
are from cb9ddb7 on. Survivor 99 is answered by a run of the top bench and is not
covered here.

How the mutants are rebuilt
---------------------------

``tests/proofs/mutate.py`` writes a renamed copy of one module with exactly the drawn
change, from the committed RTL. A lost reset becomes a flip-flop that loads at every
edge, as in the draw, where the reset net of the flip-flop is held inactive. A stuck
operand is replaced by its constant in the one assignment that the draw names. The
script stops when its pattern does not match exactly once, so an RTL edit cannot
silently leave a proof on stale code. The proofs cut the SRAM macros, and the partition
proof also cuts the receive lanes. Each copy then takes the same cut outputs, which is
sound because the wrappers assert that the cut inputs are equal in both copies and a cut
output depends only on inputs of the same or earlier cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - At the unit's ports
     - Answer in ``make proofs``
     - Time
   * - 94, ``wr_en_q`` unreset
     - Seen. A block held in the W2 registers when the reset asserts is still written
       at the next edge, even with ``wr_valid`` low during the reset.
     - ``deskew_reset_tb`` kills it. ``deskew_wr_en`` (sby, yices, k-induction)
       proves equal SRAM pins and ``rd_data`` when the reset asserts only after a
       cycle without a write.
     - below 1 s each
   * - 4 (top), ``read_valid_q`` unreset
     - Seen only while the reset is asserted and before the first edge in it.
     - ``deskew_reset_tb`` kills it. ``deskew_read_valid`` proves ``rd_data`` equal
       whenever the reset is released. ``link_read_valid`` proves every port of
       ``jbr_link`` equal in every cycle.
     - below 1 s, and 4.9 min (Yosys miter) plus 185 s (ABC ``dprove``)
   * - 102, ``reinit`` stuck at 0 in ``cgs_whole_q``
     - Seen. After a reinit the sequencer goes to ILAS at the first multiframe end of
       the new grid, one multiframe early.
     - ``link_fsm_reinit_tb`` kills it.
     - below 1 s

The benches print these lines on the mutated copies and pass on the RTL::

  FAIL deskew_reset_tb: read fedcba9876543210 after the reset, expected 0123456789abcdef; the write in flight at the reset was stored
  FAIL deskew_reset_tb: rd_data 0123456789abcdef with the reset asserted, expected 0
  FAIL link_fsm_reinit_tb: ILAS from cycle 67, expected 99

In ``deskew_reset_tb`` the reset asserts 2 ns after a clock edge and ``wr_valid`` falls
with it, as the lane's ``emb_lock_q`` does. In ``link_fsm_reinit_tb`` (F = 4, K = 32) the
sequencer sees a multiframe end in CGS, a reinit comes, SYNC~ is low for one cycle and the
lanes stay ready, and ILAS must start at the second multiframe end of the new grid.

The partition proof for survivor 4
----------------------------------

The mutant's ``read_valid_q`` keeps its old value until the first edge in a reset, so the
crossbar's window can take one stale word at that edge. The word has left ``tx_data``
six cycles later. A lane is released only at a pointer wrap that ends a whole period
counted from 0, so never within 32 cycles of a reset, and the link sequencer leaves CGS
only with both lanes released. The transmitters read ``data`` only in DATA, which the
sequencer cannot reach within 34 cycles of a reset. The wrapper states these bounds as
assertions, together with the equality of every other register, and ABC proves all of
them with the port comparison::

  Verification of invariant with 1972 clauses was successful.  Time =     1.08 sec
  Networks are equivalent.  Time =   185.88 sec

Since the partition's ports behave the same for every input sequence, the mutant cannot
be seen at the top's ports either.

Bad inputs
----------

``make proofs-bad`` runs each proof once on an input that must fail, and requires a
counterexample rather than an error::

  deskew_wr_en_write_at_reset  failed assertion ... deskew_wr_en_proof.sv:69 step 1     DONE (FAIL, rc=2)
  deskew_read_valid_in_reset   failed assertion ... deskew_read_valid_proof.sv:52 step 2 DONE (FAIL, rc=2)
  link_read_valid_stuck        Networks are UNDECIDED.   Time =   115.27 sec
                               Output 0 of miter "link_read_valid_stuck" was asserted in frame 44. Time =    45.01 sec

The first is survivor 94 with only ``wr_valid`` held low during the reset. The second
compares ``rd_data`` also while the reset is asserted. The third is a partition copy with
``read_valid_q`` of ``u_deskew1`` stuck at 0 and only the port and cut checks left in the
wrapper. ``dprove`` must not report it equivalent, and after the register
correspondence ``bmc3`` finds the difference on the east pins 44 cycles after a start
of zeros, once both lanes are released and the link is in DATA. That shows that the
cuts leave the miter's data path live. ``make proofs`` took 8 min 11 s from an empty
``build/proofs``, and both targets together 16 min 50 s, most of it in Yosys building
the two partition miters (4.5 to 5 min each).

What was not proved
-------------------

The proofs model the reset at the clock edges (Yosys ``async2sync``) and start from
all zeros, as the mutant analysis does. A reset pulse shorter than one cycle is not
covered. The top's reset synchronizer releases the link reset at an edge, so the
partition never sees one. The partition proof uses the default window of 96 nibbles.

Survivor 94 was not proved at the partition's ports. There the lane drops ``wr_valid``
with the reset, but a block still in W2 when the reset asserts is written by the
mutant. Reading the RTL, a lane is released only after a whole read period of EMB lock,
in which every position is written again, and a read on the write edge of position 0 is
an offset fault that holds CGS. This argument was not checked by a tool, and the mutant
stays a survivor of the partition draw with its unit bench as the answer.

Survivor 102 was not run at the partition's ports. A reinit also clears the lane
release there, so the mutant can only show when the first multiframe end after the
reinit comes after both lanes are released again. Neither the unit benches nor the
proofs are part of a ``signoff`` run, so the next mutant runs will still list 94, 102 and
4 as survivors.
