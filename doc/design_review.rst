Design review
=============

The architecture plan was reviewed before any design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it by reading
and arithmetic and reported the faults below, each with its failing case. The plan was fixed as
shown, and the specification carries the fixes. Row 10 was not found by the review but while the
RTL was written, and it has not been reviewed yet. The last column names the bench run or flow run
that covers each finding and says whether it has run.

The bench runs are the twelve ``+test=`` runs of the top-level testbench listed in ``design.json``.
The first eleven passed on commit 0ed5bae, and the workload run prints
``FIGURE payload_bits_per_cycle 128`` (records b01 and b03 in runs/). Their first runs failed for one
reason only: after every link reset the east pins carried D0.0 code groups before /K/, which the
interface does not allow. The 204B lanes now reset to /K/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by (status)
   * - 1
     - Character replacement came before the 204B scrambler. With scrambling on, /F/ and /A/ are
       chosen from the scrambled octet (0xFC at a frame end, 0x7C at a multiframe end). Deciding
       on the unscrambled octet marks the wrong octets, the FPGA restores 0xFC, and its
       self-synchronous descrambler corrupts that octet and the next two. An all-zero idle stream
       makes every frame end /F/.
     - high
     - Scramble in R5 and replace in R6 on the scrambled octets, with the previous-frame rule when
       scrambling is off. Latency is unchanged.
     - Bench runs with scrambling on and off, long enough to meet 0xFC and 0x7C at frame and
       multiframe ends, with the bench's own 204B receiver restoring and descrambling:
       ``+test=scramble`` and ``+test=samples`` (run).
   * - 2
     - The planned 0.9 ns SRAM clock lead failed write hold once the derates apply. The lead came
       from high in the tree, so the SRAM's unshared clock branch (1 to 2.5 ns) took the 1.134
       late derate. Slack was 0.185 - 0.184 times the unshared delay, about -0.28 ns at slow and
       -0.11 ns at fast. The address pins failed the same way.
     - high
     - No lead from high in the tree. The SRAM clock pins hang under the buffer that drives the
       leaf buffers of their own registers (one unshared stage), and SRAM input hold is met with
       delay cells. Any later lead is derived with the derates at both corners.
     - Sign-off hold at slow and fast on the routed partition (run r13 on layout r11): every SRAM
       pin meets hold at both corners, and the only hold misses are 17 north-pin input registers
       at fast (-0.101 ns, then pending). The Liberty derivation in the specification is done
       (``scripts/sram_timing.py``). Since layout r15 the partition meets hold at both corners:
       +0.015 ns at fast in sign-off of release 1.0 (run r26), every SRAM pin included.
   * - 3
     - ``link_rst_n``, ``scan_en`` and ``scan_mode`` were registered at the partition's north pins.
       In shift the registered enable lags one edge, so the first shift edge captures and the last
       capture edge shifts, and as a scan flop it would toggle with chain data and close the clock
       gates. A registered reset is driven from chain data, clears the chains, and does not assert
       while ``link_clk`` is stopped.
     - high
     - Reset and scan pins are buffered straight to their loads. The partition's reset is the
       top's synchronizer output, asserted without a clock and released on an edge, with recovery
       and removal timed across the boundary.
     - Scan shift simulation through every chain (``scripts/scan_shift.py``: the routed
       partition's 8 chains and the routed top's 40 chains with 15,772 scan flops pass, runs r11
       and r12), ``+test=link_reset``, which asserts the link reset with ``link_clk`` stopped (run),
       and the four-state reset check (``scripts/reset_xcheck.py``, run on the RTL and the
       synthesized netlists of both levels, passes).
   * - 4
     - The top-to-partition budgets (4.5 ns plus 3.0 ns) used the whole 7.5 ns period and set no
       hold budget. Each level passed alone with 7.05 ns of data, but the unshared clock path
       between the strip and a partition costs 0.184 times its length in derate, so flat setup
       missed by about 0.3 to 0.7 ns and flat hold by about 0.2 to 0.5 ns, and no level's repair
       saw it.
     - high
     - Setup budgets of 4.0 ns on the sending level and 2.5 ns on the receiving level, leaving
       1.0 ns for uncertainty, skew and derate. The receiving level assumes data can change
       0.3 ns before the mean clock edge.
     - Flat timing across the hierarchy at slow and fast (``make flat-timing`` on r11 and r12):
       setup -0.168 ns at slow on one path from the top's ``scan_in[33]`` into a partition's
       chain, timed under the functional constraints, and hold -0.018 ns at fast on 14 paths
       inside the strip (then pending). On release 1.0 flat timing passes: setup +0.469 ns at
       slow and hold +0.027 ns at fast, 0 failing endpoints (run r26).
   * - 5
     - The deskew buffer was addressed as eight multiblocks, but the 204C stream gives a block's
       position only within the extended multiblock (0 to 32E - 1). If the lanes lock two
       multiblocks apart at E = 1, one address holds blocks 64 cycles apart. At E = 3 a modulo-256
       address drifts by 96 per extended multiblock.
     - medium
     - The write address and the release pointer wrap at 32E. E is at most 8, the usable skew is
       under one LEMC period, and the release offset lies between the write latency plus the
       largest skew and 32E - 1.
     - ``+test=skew``: lane skew at the limit and beyond it, at E = 1 and E = 3, and a relock of
       one lane at E = 3 (run).
   * - 6
     - A commit applied at the next LEMC changed framing under running traffic, and a change of E,
       F or K applied at an arbitrary LEMC put the new LEMC or LMFC off the SYSREF grid by 32 or 64
       cycles, so latency was no longer deterministic. A shadow write during a pending commit could
       be copied half-changed.
     - medium
     - A commit re-initializes the link. The set applies at the next LEMC, or at the next SYSREF
       when E, F or K change (SYSREF capture re-armed), and then CGS and ILAS restart. Shadow
       writes during a pending commit complete with ``apb_pslverr``. An APB reset cancels a
       pending commit.
     - ``+test=commit`` and ``+test=apb_reset``: a commit in mid-traffic, a commit that changes
       K and E, a shadow write while a commit is pending, and an APB reset during a pending
       commit, each checking the latency against the model (run).
   * - 7
     - Sizing the band at 53% from the synthesized area lands at 57% to 61% on the routed
       partition, because scan, the clock tree and repair add 15% to 30% to the cell area.
     - medium
     - Size the band from the routed area (about 25 um² a cell, or the synthesized area times 1.2
       with scan flops mapped) and re-derive it from the first placed run.
     - The project's utilization script on the routed partition: 53.1% on r06 and 53.16% on r11,
       after the band was derived again for the block aligners (pass).
   * - 8
     - The count of 880 TopMetal1 tracks used the platform's 2.28 um tracks, which a 1.64 um wire
       with 1.64 um spacing cannot use side by side. About 500 tracks remained between the
       partition straps, against 480 signals.
     - low
     - The top's floorplan script makes TopMetal1 tracks at 3.28 um between the partition straps,
       about 735 usable. The partition keeps to about 100 north pins.
     - Top global route with no TopMetal1 overflow: r07, and r12 with TopMetal1 at 18.3% and no
       overflow on any layer (pass).
   * - 9
     - The 0.9 ns SRAM lead would have counted against the 0.7 ns flat skew target if the script
       measured every clock pin.
     - low
     - The lead is gone (finding 2). The skew figure covers registers, and the SRAM clock pins are
       reported beside it.
     - The project's skew and insertion script in hierarchy mode (r11 and r12): skew 1.114 ns at
       slow (target 0.7, then pending) and 0.645 ns at fast, insertion 3.062 ns, SRAM clock pins
       -0.010 to +0.116 ns from the mean, reported beside. On release 1.0: skew 0.327 ns at slow
       and 0.265 ns at fast, insertion at most 2.792 ns, SRAM clock pins -0.048 to +0.065 ns from
       the mean at slow and -0.023 to +0.056 ns at fast, reported beside (run r26, passes).
   * - 10
     - Found while writing the RTL. The release window allowed a read in cycle t + 32E + 3, where
       t is the cycle in which the block was on the west pins. In that cycle the SRAM writes the
       next EMB's block to the same address on the same edge as the read, and the macro does not
       define the data read. With E = 1 and a lane whose block 0 arrives 3 cycles after the LEMC
       boundary, R = 4 put every read of that lane on the write edge.
     - medium
     - The window is t + 4 <= c_L + 2 + R + p <= t + 32E + 2, so the usable lane skew is at most
       32E - 2 cycles. The specification's worked example uses the new bound. Row 17 later moved
       the window one cycle earlier, to t + 3 and t + 32E + 1, with the same usable skew.
     - ``+test=skew``, with the lanes at the limit (run).

The reviewers also checked and found sound the throughput of 128 bits per cycle on both sides,
the interface widths, the write and read latencies, the 1.134 derate, the aged read access, the
one-level descrambler and the four-deep disparity chain, the band and die arithmetic, the edge pin
densities, the spine's skew, the IR split and the locked limits against the requirements.


Changes after the plan
----------------------

Writing the specification changed the plan in the places below. They were reviewed later in the
same way as the plan, together with the fixes of the second review (see `Review of the changes
after the plan`_), and the last column gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 36 18

   * - #
     - Case
     - Severity
     - Change in the specification
     - Review outcome
   * - A
     - The boundary budgets close only if the clock path below the branch point is short and the
       boundary registers are close in skew. With the whole 5.1 ns insertion below the branch and
       0.7 ns of skew, flat setup needs 1.86 ns of the 1.0 ns reserve and flat hold misses by
       1.0 ns at slow.
     - high
     - A chain of clock buffers ahead of the root supplies the insertion above 2.0 ns, and the skew
       between the strip's boundary registers and the partitions' north-pin registers is held to
       0.2 ns at both corners. Flat setup then uses 0.79 ns of the reserve, and flat hold keeps
       0.075 ns at slow and 0.045 ns at fast.
     - Sound: the clock chain ahead of the root and the 0.2 ns boundary skew.
   * - B
     - The plan's die height of 2,310 um leaves out the 10 um south margin (190 + 4 x 515 + 3 x 20
       = 2,310).
     - low
     - The die is 3,000 x 2,320 um (aspect 1.29).
     - Sound, with E: the die and band arithmetic.
   * - C
     - The read address and read enable come from ``release_ctrl``, which serves all four SRAMs,
       so their unshared clock path to the SRAMs is longer than one stage. With 1.5 ns of it, two
       delay cells leave only 0.01 ns of hold at fast.
     - medium
     - The derivation counts 0.184 ns of hold per nanosecond of unshared clock on these pins. The
       RTL keeps one read address register for all four SRAMs, so the read address may need a
       third delay cell.
     - Incomplete. The read enables need the same charge (row 19).
   * - D
     - At the SRAM clock transition of 0.19 ns, the slow Liberty hold of ``A_ADDR`` and ``B_ADDR``
       is 0.97 ns, not 0.85 ns, because that figure came from the table's smallest transitions.
     - low
     - Two delay cells on every address pin, as on the data pins.
     - Sound.
   * - E
     - The partition's band of 2,980 x 515 um assumed 425,000 um2 of cells. At 96 nibbles the placed
       partition has 343,831 um2 (run r04), and the band that the first placement used
       (2,697 x 518 um) placed at 52.9%, too dense for 53% once the tree and repair are in.
     - medium
     - The band is 2,978.88 x 491.40 um, sized from the placed area plus 12% at 53%, with a
       260 um top strip for an aspect of 1.3 (run r05, 50.6% placed). The middle channel is about
       180 um. Covered by the utilization check on the routed partition: 53.1% (r06). The block
       aligners of the second review then grew the band to 3,046.56 x 506.52 um, 53.16% (r11).
     - Sound, with B: the band arithmetic and 53.2% routed.
   * - F
     - Metal1 and Metal5 both run horizontally in this kit, and Metal5 straps over the logic stop
       pdngen with PDN-0179 where they cross the rails' channels.
     - medium
     - The partition's logic is fed from Metal1 rails and TopMetal1 straps, with Metal5 straps
       only across the SRAMs' Metal4 supply pins. Covered by the partition's IR drop in sign-off
       run r13: 0.147% against its share of 1.2%.
     - Sound: without Metal5 straps over the logic the rail drop stays far inside the share.
   * - G
     - The top's TopMetal1 straps cross the partitions at the partitions' strap pitch, on tracks
       that the plan leaves to top signals. Blocking TopMetal1 over the partitions during grid
       generation left the partitions unconnected (PSM-0069).
     - low
     - The top's TopMetal1 straps now sit on the partitions' strap positions and are cut at the
       partitions, so they take no signal track there. The abstract's full-area Metal5
       obstruction also closed TopMetal1 to the global router, so the top reads its own copy
       without it and draws a Metal5 obstruction of its own. Covered by the top's global route
       in run r07: no overflow on any layer, TopMetal1 26.8% used.
     - Sound as an electrical and routing matter, since the top blocks Metal5 over the
       partitions itself. The top's own copy of the abstract is row 21.


Second review of the plan
-------------------------

A second reading of the plan against the requirements gave the six cases below. Cases 11 and 13
were run as directed tests on the design as it stood, passed, and left the design alone. Cases 12,
14, 15 and 16 were confirmed by reading the RTL (the design had no aligner, no phase report, no
lane condition in the link sequencer and no alignment condition in the commit), so the design was
changed first and the tests were run on the changed design. The bench runs below are those of
``design.json`` at commit eb5b203 and later, all passing in ``signoff run --only bench``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by (status)
   * - 11
     - With F = 3, K = 32 and E = 3, a frame starts on a lane word only every third cycle. If the
       204B multiframe followed the LEMC alone, offsets 41 and 42 would start user data inside a
       frame, and the receiver would split every sample without seeing an error.
     - high
     - None needed. ``lmfc_start`` already comes R cycles after each LEMC boundary, and EMB
       position 0 is a frame start read in c_L + 2 + R, so frames and multiframes agree at every R.
     - ``+test=phase``, link 1: F = 3, K = 32, E = 3, N = N' = 12 at R = 40, 41 and 42 with
       every sample compared by the bench's 204B receiver (run, passes). The model's test gives
       identical sample streams at the three offsets.
   * - 12
     - The plan's range for R used only the skew between the lanes. With E = 1 and the lanes'
       block 0 arriving 10 and 14 cycles after the LEMC, R = 14 reads lane 0 from the current EMB
       and lane 1 from the previous one (R = 13 since row 17), and no CRC, lock or 204B check
       sees it.
     - high
     - The top measures each lane's write phase from a new ``sts_emb_start`` pulse and reports both
       phases with a fault bit for the active R in ``SNAP_PHASE``. The specification gives the
       safe range from the phases.
     - ``+test=phase``, link 0: E = 1 with the lanes at phases 10 and 14. With the read window of
       row 17, R = 14, 10 and 13 set the fault bit and the link returns to CGS and stays there,
       and R = 15 and 9, the edges of the safe range, read one EMB (run, passes, record b06). ``make unit-top`` checks the phase capture and the bit at the range edges,
       R = 14 and 15 and R = 9 and 10, and fails with ``+bad_case`` (run, passes).
   * - 13
     - An APB reset just before the load cycle of a pending commit clears the shadows at once,
       while the link domain sees the cancellation only through a synchronizer, so it might load
       cleared or mixed parameters.
     - high
     - None needed. The link domain copies the shadows into its staged set when it first sees the
       request and applies the set only if it still sees the request in the load cycle, at least
       12 cycles later, so a copy of clearing shadows is never applied.
     - ``+test=apb_reset``: APB resets at 12 times, one ``apb_clk`` cycle apart and at two clock
       phases, over a pending commit. The active set is always exactly the old or the committed
       one, and the committed one exactly when the reset asserts in cycle A - 1 or later (run on
       the design as it stood, passes).
   * - 14
     - Nothing aligned the 66-bit words to the block boundary, and no port asked the PHY to slip.
       With the PHY's word boundary 17 bits off, the header check fails for ever and the lane
       never locks. A bench that drives whole blocks passes either way.
     - high
     - Each lane finds the boundary from the sync headers with a 66-way shifter and a block lock
       state machine (64 valid headers to lock, 16 invalid of 64 to lose it). The shifter was
       placed in an existing register stage, which row 17 showed to cost the older word's bits a
       fifth edge. It now feeds the SRAM write registers directly.
     - ``+test=align`` and every other run drive the lanes at word offsets from 0 to 65, and
       ``align`` breaks block lock on all eight lanes with 16 invalid headers and checks the
       relock (run, passes). The ``rxc_lane`` unit bench locks from offsets 0, 17 and 65, and the
       model's ``link_offset`` case is replayed on the partition (run, pass).
   * - 15
     - The transmitter followed only SYNC~ and the LMFC, so it could complete ILAS before the
       204C lanes were locked, and after a loss of lock it sent the buffer's zeros as user data in
       valid 204B frames.
     - medium
     - The link is ready only when SYNC~ is high and both lanes are released. It stays in CGS
       until then, returns to CGS when a lane is masked, before the zeros reach the east pins,
       and restarts ILAS once both lanes are released again.
     - ``+test=lane_loss``: SYNC~ raised before the lanes are released, an EoEMB error and a
       fixed-bit loss in DATA, and a loss during ILAS, with no masked word accepted as user data
       (run, passes). The model's ``link_mask`` case and the ``txb_link_fsm`` unit bench (run,
       pass).
   * - 16
     - After a link reset the LEMC free-runs at an arbitrary phase. A commit that keeps E, F and K
       applied at the next LEMC boundary without waiting for SYSREF, so the link carried data
       with a latency that depended on when the reset ended.
     - medium
     - Until the link has been aligned by SYSREF after a link reset, every commit waits for an
       aligning event, as a change of E, F or K does.
     - ``+test=link_reset``: after a link reset in mid-traffic, a commit that keeps E, F and K is
       still pending 256 cycles later and applies at the SYSREF event (run, passes), and
       ``make unit-top`` checks the same on the commit unit (run, passes).


Review of the changes after the plan
------------------------------------

The changes after the plan (rows A to G) and the fixes of the second review were reviewed with
the requirements and the plan by reading and arithmetic, in the same way as the plan. The
outcome for rows A to G is in their table above. Rows 11, 12, 13, 15 and 16 were found sound on
their own. The review found rows 17 to 20 below. Rows 21 and 22 were found afterwards, from
reading what had landed, and row 23 from reading the RTL while its benches were written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by (status)
   * - 17
     - Bits of an unaligned block took five edges from the west pins to the SRAM write, against
       the limit of 4. At slip 65 the header and payload bits 63 to 1 arrive in word t - 1 and
       bit 0 in word t. Word t - 1 was captured at the end of t - 1, moved to the previous-word
       register at the end of t, was shifted into an alignment register at t + 1, registered at
       the SRAM pins at t + 2 and written at the end of t + 3. Every slip from 1 to 65 has such
       bits. The latency script found 4 because it counted the shortest register path, and on
       the read side it found 9 where octets at window ages 16 to 23 (F = 3) leave 11 cycles
       after their read.
     - high (a stated latency bound failed)
     - The alignment register is gone. The shifted, descrambled block and its EMB position go
       from the west-pin registers straight into the write registers at the SRAM pins, so every
       bit is written within 4 edges and a block on the pins in t is written at the end of
       t + 2. The read window moves one cycle earlier (t + 3 to t + 32E + 1), and the top's
       fault arithmetic takes R - 1 in place of R - 2. ``sts_emb_start`` keeps its pin timing
       through one added register, so ``SNAP_PHASE`` reads the same phases, and the pin-to-pin
       latency for a given R is unchanged. The latency script counts the longest register path
       on both sides and fails on a netlist with one stage added.
     - ``make latency`` on the RTL of commit cb9ddb7, by the longest path: 4 stages from the west
       pins to ``A_DIN`` against 4 and 11 from the read address to the east pins against 12, and
       both bad netlists with one late stage fail (run, passes). The descrambler seed's bits,
       written with the block before, reach the next block's write in 5 stages and are printed
       for information only. The ``rxc_lane`` unit bench checks the write edge of every block at slips 0, 17 and 65 and fails with
       ``+late_write`` (``make unit-rx``, run, passes). ``+test=align`` reads links 0 and 1, at
       slips 40, 17, 65 and 0, in the first and the last cycle of their window (run, passes,
       record b06). Placed timing of the changed path at slow in the build of commit cb9ddb7:
       +1.235 ns on the worst W2 input, ideal clock (run, record r15).
   * - 18
     - After a link reset the link could send the lanes one extended multiblock apart as user
       data until SYSREF came. Reset restores R = 16 and E = 1 and the LEMC free-runs. With the
       lanes' EMB starts at phases 13 and 17, R = 16 reads lane 0 from the current EMB and lane 1
       from the one before. Both lanes hold EMB lock, so the link went through ILAS into DATA
       and every frame joined samples 32 blocks apart. A lane at phase 16 is read on its own
       write edge (phase 15 before row 17). With the lanes 4 cycles apart, about one reset in six
       fails, and OFFSET_FAULT showed it only after a snapshot. Holding commits for SYSREF
       (row 16) does not cover it, since the reset set is never committed.
     - high
     - ``release_ctrl`` times each lane's block 0 against the read pointer and, once both lanes
       are timed, decides the offset fault with the rule of ``SNAP_PHASE``. The link is ready
       only without an offset fault, so the link sequencer stays in CGS, or returns to it, while
       the fault stands, for the reset set as for a committed R. The fault is known two cycles
       after the later lane's block 0, long before the lanes are released. The interface states
       it under Link states. The rule tells the early lane only within 16E cycles, so the usable
       lane skew is now 16E rather than the 32E - 2 of row 10.
     - ``+test=link_reset``: link 3 at phases 13 and 17 after a link reset in mid-traffic, with
       R = 16, E = 1 and a receiver that releases SYNC~ at once, stays in CGS until SYSREF aligns
       it. ``+test=phase`` commits R = 14, 10 and 13, which fault and return the link to CGS,
       and R = 15 and 9 at the window edges. ``+test=skew`` keeps the lanes 16E apart at E = 1
       and 3 and shows a skew of 30 held in CGS by the fault. All run and pass (record b06). The
       model's ``link_fault`` case replayed on ``jbr_link`` and the ``release_ctrl`` unit bench,
       which fails with ``+blind_fault`` (run, pass).
   * - 19
     - The read enables from ``release_ctrl`` were one delay cell short at fast. Change C charged
       0.184 ns of hold per ns of unshared clock to ``B_ADDR`` only, but ``B_REN`` and ``B_MEN``
       also come from ``release_ctrl`` with one delay cell. At 1.0 ns of unshared clock
       ``B_REN`` keeps -0.023 ns and ``B_MEN`` -0.016 ns at fast.
     - low (sign-off's hold repair covers these pins in the routed partition)
     - The specification derives the delay cells of every SRAM input from the unshared clock
       measured on the routed partition (layout r15) at both corners. Every enable needs two
       cells at fast, and 2 of the 128 ``A_DIN`` pins need three. The count is 314 cells with
       one chain ahead of each register's fan-out, or 411 counted per pin.
     - Sign-off's hold on layout r15 (``--only slack``, 36 of 36 items pass): all 208 SRAM
       inputs meet hold at both corners, worst +0.027 ns at fast on ``B_ADDR`` (run, passes).
       On the build of commit cb9ddb7 before it, the SRAM inputs met hold too (worst
       +0.060 ns), and the level missed it on 12 north-pin input registers.
   * - 20
     - Four figures were left stale by the changes. The grid paragraph still had Metal5 pairs
       across the logic, which change F removed. The specification counted 97 north signal
       pins against 101 in the interface's port table. The RX region was given as 74% full,
       where the grown lanes fill about 98% of 250 x 499 um. A masked read's zeros were given at
       a + 10, where the newest block leaves at a + 9.
     - low
     - The four figures are corrected from the current design.
     - Reading. The figures now come from the port list and the pin plan (101), the grid
       script, the stage table (a + 9) and layout r15, in which the receive units fill 72.9% of
       the region.
   * - 21
     - The top is built on its own copy of the partition's abstract, without the full-area Metal5
       obstruction, and that copy differs from the abstract that is handed off. Sign-off's
       macros check fails on the top, and chip integration would use a view that the top was
       never built on.
     - high (a sign-off check fails)
     - One abstract, whose obstructions match what the partition draws, is used unchanged by the
       top and delivered. The top's flow now reads the delivered abstract. Its global router
       ends at TopMetal2 with no capacity there, so the partitions' Metal5 obstruction no longer
       closes TopMetal1, and the top's own copy and Metal5 obstructions are gone.
     - Sign-off's macros check on a top built on the delivered abstract: passes in run r16
       (``signoff run --only``, the top on the partition build of cb9ddb7). Not yet run on a
       top routed on the signed-off layout r15.
   * - 22
     - ``func`` times scan data into SCD pins, because the kit's scan flop has unconditional
       setup and hold on SCD, and the scan-port budgets do not add up across the levels. The top
       gives ``scan_in*`` 4.1 ns, the partition assumes 5.0 ns at its pin, and flat setup misses
       by 0.168 ns from ``scan_in[33]`` to a partition's deskew read register.
     - medium (flat timing fails)
     - The specification settles once how ``func`` treats scan data (section Timing budgets).
       ``func`` has no setup from ``scan_in`` or to ``scan_out`` at either level and keeps
       hold, because with ``scan_en`` at 0 a scan bit reaches only SCD pins and changes no
       register, and shift mode times every scan path at both corners.
     - Flat timing at slow and fast, and sign-off setup and hold in ``func`` at both levels.
       The partition's sign-off slack passes on layout r15 with these constraints (run r17).
       Flat setup at slow passes in run r16 (+0.079 ns). Flat hold at fast misses by 0.016 ns on
       8 paths between ``u_param_commit`` and ``u_err_counters``, which are not scan paths
       (then open). On release 1.0 flat setup at slow passes at +0.469 ns and flat hold at fast
       at +0.027 ns (run r26).
   * - 23
     - After a pointer reload the offset fault was thought to lag by one period. ``release_ctrl``
       takes a lane's wait at its block 0, and a block 0 in the cycle of a reload is timed against
       the old pointer. That value would stand until the lane's next block 0, 32E cycles later, and
       with R = 0 the lanes would be released at the wrap 32E cycles after the reload, one or two
       cycles before the corrected fault is registered.
     - none (found by reading the RTL, not reachable in simulation)
     - No fix is needed. The pointer moves only at a reload three cycles after a ``cfg_load`` (a
       commit, or a SYSREF event that moves the grid), or at the first reload after a link reset,
       long before any lane can lock. The ``cfg_load`` clears both slacks and both lanes' EMB lock,
       and a lane locks again only at the first EMB start after an EoEMB that follows it, so a
       block 0 in the reload cycle is never timed. The reading holds for ``release_ctrl`` alone but
       missed the lock loss in ``rxc_lane``.
     - ``release_reload_tb`` drives the case at the unit with E = 1, lanes at phases 0 and 4 and a
       commit from R = 16 to R = 0 with its reload in cycle L. The fault is 1 from L + 38, the lanes
       are released in L + 65 and L + 97, and the link's ready condition is 0 in every cycle from
       L - 2 (passes). With EMB lock held through the ``cfg_load`` (``+held_lock``) both lanes are
       ready in L + 33 and the fault follows in L + 34, so the bench fails, as it must. A copy of
       ``release_ctrl`` that loads the fault only at a wrap fails it from L + 38.
       ``jbr_link_reload_tb`` runs the same commit on the partition against the link model. The link
       stays in CGS in all 309 cycles after the commit, with both lanes valid in 211 of them
       (passes), and the bench fails with R = 12. Both run in ``make unit-rx`` (commit 2218b3c).
