Specification
=============

Coiba-JBR bridges four JESD204C links to four JESD204B links on IHP SG13G2. Each link arrives
as two 64b/66b lanes from PHYs that abut the west edge and leaves as four 8b/10b lanes to PHYs
that abut the east edge. Both sides carry 128 payload bits per ``link_clk`` cycle (17.07 Gb/s
at 133.33 MHz), so the data path never stalls and has no flow control. One hardened partition,
``jbr_link``, bridges one link and is placed four times. The top level, ``coiba_jbr``, holds the
APB3 register file, SYSREF capture, LEMC and LMFC generation, SYNC~ handling and the error
counters. The ports, registers and framing are specified in the
`interface document <interface.rst>`__.


Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Cells (trial synthesis)
     - Limits file
   * - Partition
     - ``jbr_link``
     - ``u_link0`` (north) to ``u_link3`` (south)
     - 17,000 each
     - 18,118 each
     - ``signoff/jbr_link.limits.toml``
   * - Top
     - ``coiba_jbr``
     - one
     - 10,000 own cells
     - 14,298 own cells, 28 of them clock gates
     - ``signoff/coiba_jbr.limits.toml``

The design has about 125,000 placed cells (runs r11 and r12) and 16 SRAMs. The trial synthesis figures come from the
project's Yosys scripts (``flow/synth/jbr_link.tcl`` and ``flow/synth/coiba_jbr.tcl``) at
``WINDOW_NIBBLES`` = 96, counted without the buffers that ABC inserts, because placement
buffers the design again. The partition contains these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Cells (estimate)
     - Cells (trial synthesis)
   * - ``rxc_lane``
     - 2
     - Block capture, sync header lock, descrambler (1 + x^39 + x^58), CRC-12 check and
       extended multiblock (EMB) boundary
     - 1,800 each
     - about 2,370 each
   * - ``deskew_buffer``
     - 2
     - Two ``sram_2p_256x32`` per lane, written at the block's EMB position and read at the
       common release pointer
     - 300 each
     - about 268 each
   * - ``release_ctrl``
     - 1
     - Release pointer, started from ``lemc_start`` and the release offset, wrapping at 32E,
       and lane masking
     - 200
     - 177
   * - ``remap_xbar``
     - 1
     - 204C transport demap, nibble window of ``WINDOW_NIBBLES``, select generation and the
       output register
     - 9,000 at 64 nibbles
     - 6,040 at 96 nibbles
   * - ``txb_lane``
     - 4
     - Scrambler (1 + x^14 + x^15), character replacement, 8b/10b encoder, 40 bits per cycle
     - 700 each
     - 1,380 each
   * - ``txb_link_fsm``
     - 1
     - Code group synchronization, ILAS and user data sequencing
     - 400
     - about 1,065

The 127 cells of ``jbr_link`` itself are its north-pin and status registers. The top's 28 clock
gates serve the 16 shadow registers, the 4 staged sets, the 4 active sets and the 4 snapshot
banks.

The top contains ``apb_regfile``, ``param_commit``, ``sysref_capture``, one ``lemc_lmfc_gen``
and one ``sync_ctrl`` per link, ``err_counters`` and the two reset synchronizers. SRAMs, clock
gates, synchronizers and reset synchronizers are each behind a wrapper (``sram_2p_256x32``,
``clock_gate``, ``sync_cell`` and ``reset_sync``).


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``link_clk``
     - ``link_clk``
     - 7.5 ns (133.33 MHz)
     - 40 ns
     - Whole data path, LEMC and LMFC, SYNC~, active parameter sets, counters and snapshot banks
   * - ``apb_clk``
     - ``apb_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB slave and shadow parameter sets

The two clocks are asynchronous. Uncertainty is 225 ps for setup and 50 ps for hold in every
mode. Setup is closed at ``slow_1p08V_125C`` with aging, and hold at both ``slow_1p08V_125C`` and
``fast_1p32V_m40C``. The automotive grade adds a late derate of 1.134 (5% OCV on top of 8%
aging) and an early derate of 0.95 on cell and net delays in every mode and corner, a maximum
transition of 1.0 ns on data nets and 0.5 ns on clock nets, and a non-default rule of twice the
minimum width and spacing on Metal4 and Metal5 for every clock net above the leaf buffers. The
grade script reads the installed kit at build time to make that rule and its SDC fragment.

Each reset port is asserted asynchronously and released through a ``reset_sync`` in its own domain.
The partitions receive the top's synchronized link reset, which is buffered to its loads and never
registered. What a reset of one domain alone does is specified in the `interface document
<interface.rst>`__.

Scan shift drives both clock ports at 25 MHz from the tester, with ``scan_en`` and
``scan_mode`` at 1. Full scan uses ``sg13g2_sdfrbpq`` flops. Every clock gate is an
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so every gate is open during shift.
``scan_mode`` bypasses the reset synchronizers. No chain mixes ``link_clk`` and ``apb_clk``
registers, so no lockup latches are needed, and no chain ends on the first stage of a
synchronizer. The partition has 8 chains of about 400 flops and the top has 8 chains.


Data path and pipeline
----------------------

A lane's 66-bit block is written into the deskew buffer at its position within the extended
multiblock and read back when the common release pointer reaches that position. Because both
lanes of a link are read with one pointer, they leave aligned, and because the pointer is
started from the LEMC boundary plus the programmed offset R, the latency from SYSREF to the
east pins is fixed.

The write side has two register stages, W0 and W2, ahead of the SRAM write edge. In the table,
t is the cycle in which the word that holds the block's last bit is on the west pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock edge at the end of
     - Contents
   * - W0
     - t
     - The 66-bit word is captured in registers at the west pins (W0), and the previous word
       moves to a second register (W0P).
   * - W2
     - t+1
     - Write data, address and enable are registered at the SRAM pins. ``A_MEN`` and ``A_WEN``
       both take the enable.
   * - SRAM
     - t+2
     - The SRAM writes. An address presented in cycle t+3 or later reads the block.

Between W0 and W2 the lane cuts the block out of W0 and W0P and descrambles it. The 66-way
shifter is seven levels of 2-to-1 multiplexers, and the descrambler is self-synchronous, so it
adds one XOR3 level. The write address is the block's EMB position and the write enable is the
lane's EMB lock, both from the lane's framing registers. The stage has no register of its own,
because one there would give the older word's bits a fifth edge. A bit of the word in W0 reaches
the buffer write at the third edge after its cycle on the pins, and a bit of the word in W0P at
the fourth, which is the limit. At slip 0 the whole block is in W0, and at every slip from 1 to
65 some of its bits are in W0P.

The read side starts in the cycle a in which the release pointer presents an address.

.. list-table::
   :header-rows: 1

   * - Stage
     - Data valid in cycle
     - Contents
   * - R0
     - a
     - Read address and read enable at the SRAM pins, from the registers in ``release_ctrl``.
       ``B_MEN`` and ``B_REN`` both take the enable, so a masked lane reads nothing.
   * - R1
     - a+2
     - Read data registers placed at the SRAM data pins. The lane mask (the read enable delayed
       by two cycles) is applied after them, so a lane that is not valid delivers zeros and the
       SRAM access path has no gate in it.
   * - R2
     - a+3
     - Window register in ``remap_xbar``, and the select row for the new block. This is the
       west-to-east transport stage.
   * - R3
     - a+4
     - First crossbar stage, which picks one nibble within each group of 16 nibbles of one lane.
   * - R4
     - a+5
     - Second crossbar stage, which picks among the groups of both lanes, and the crossbar output
       register.
   * - R5
     - a+6
     - Scrambler.
   * - R6
     - a+7
     - Character replacement on the scrambled octets.
   * - R7
     - a+8
     - 8b/10b encoding for both starting disparities.
   * - R8
     - a+9
     - Running disparity selection across the four octets and the output register at the
       east pins.

The crossbar computes the octets of output EMB position q from the window whose newest block is
position q+1. The newest block therefore reaches the east pins 9 cycles after its address cycle
and the block before it 10 cycles after. The limit is 12.

``scripts/latency_bounds.py`` (``make latency``) counts the register stages on every path of
the elaborated partition and holds the longest path to each limit. Every register on a path is
one stage and the SRAM edge is one more. Registers on a loop (lock and framing state, counters,
the scrambler chain and the running disparity) count as no stage, so a loop adds nothing to a
path, and the script lists them. From the west pins to ``A_DIN`` the shortest path has 3 stages
(W0, W2 and the write) and the longest has 4 (W0, W0P, W2 and the write), against the limit
of 4. From the read address to the east pins the shortest has 9 stages and the longest 11,
against 12. The longest is taken by octets at window ages 16 to 23, which pass two more window
registers.

The descrambler's seed register (``history_q``) is left out of the write bound. It holds the
last 58 bits of the previous block, which were written with their own block, and through it they
only unscramble the next one. At a slip above 8 some of them arrived in the word before that
block's first word, so the script prints their 5 stages for information. The write address and
write enable come from the lane's framing state, which earlier blocks set, so their paths (up to
32 stages through the sync header window) are printed for information as well.

Replacement follows the scrambler because, with scrambling on, /F/ and /A/ are chosen from the
scrambled octet. The running disparity chain across the four octets of a lane word is only a
four-deep selection, because each octet's code group has been computed for both starting
disparities one stage earlier.


Release and latency
~~~~~~~~~~~~~~~~~~~

Let c_L be a cycle in which ``lemc_start`` is high at the partition pins (an LEMC boundary). The
release pointer presents EMB position p in cycle c_L + 2 + R + p, modulo the LEMC period of 32E
cycles, and output EMB position q is on the east pins in cycle c_L + R + 12 + q. A block that is
on the west pins in cycle t and whose octets leave in output position q therefore has a pin to
pin latency of

::

   latency = (c_L + R + 12 + q) - t

where c_L is the boundary of the LEMC period in which the block is read. The block is written at
the edge that ends cycle t+2, and the block of the next EMB is written to the same address at the
edge that ends t + 32E + 2. A read in that cycle would meet the write on one edge, and the SRAM
macro does not define the data it returns. A block is therefore read correctly exactly when

::

   t + 3 <= c_L + 2 + R + p <= t + 32E + 1

Let lane i's EMB start (block 0) be on the west pins in cycle c_L + d_i. The window above then
becomes d_i + 1 <= R + n·32E <= d_i + 32E - 1, and one n must suit both lanes so that they are
read from the same EMB. The two windows share an R when the lane skew is at most 32E - 2 cycles,
but the offset check below tells the early lane from the late one only when the lanes arrive at
most 16E cycles apart (lane 0 early at exactly 16E). With a larger skew it rejects every R that
reads both lanes from one EMB and may accept one that does not, so the usable lane skew is 16E
cycles. The chosen R must also satisfy R <= 32E - 1 (see `Parameter sets`_).

The skew between the lanes is not enough to choose R, because each lane's window depends on its own
arrival after the LEMC. With E = 1, d_0 = 10 and d_1 = 14, the window of lane 0 is R = 11 to 41 and
that of lane 1 is R = 15 to 45, so only R = 15 to 31 or, with the read in the next period, 0 to 9
suit both. At R = 13 lane 0 is read 5 cycles after its block arrived and lane 1 reads the previous
EMB, so every output frame joins samples 32 blocks apart, and no CRC, lock or 204B check sees it.
At R = 14 lane 1's read meets its write on one edge, and at R = 10 lane 0's does. The top therefore
measures d_0 and d_1 from the lanes' ``sts_emb_start`` pulses and reports them with a fault bit for
the active R (``SNAP_PHASE`` in the interface). Software can read the phases after the first lock,
choose R in the middle of the safe range, and commit it.

The partition makes the same check itself, so that a bad R never reaches the east pins as user
data. ``release_ctrl`` sees each lane's block 0 in the cycle in which it is formed (t+1) and
notes how many cycles it will wait in the buffer before the pointer reads position 0. That wait
is (R - d_i) mod 32E, and a wait of 0 is a read on the write edge. Once both lanes have been
timed since their last EMB lock, R is good when the lane that waits longer waits at least one
cycle and no more than 16E cycles longer than the other. Otherwise the offset fault holds the
link sequencer in CGS, whether R came with a commit or is the reset set's R = 16 after a link
reset. The rule is the one that ``SNAP_PHASE`` reports (see the interface, section Write phase).
A lane is released no earlier than 32E cycles after it gains EMB lock, and the fault is known
two cycles after the later lane's block 0 is formed, so it always stands before the lanes are
released. Take a link reset in mid-traffic that leaves the lanes at d_0 = 13 and d_1 = 17 with
R = 16 and E = 1. Lane 0 would be read from the current EMB and lane 1 from the one before, so the
link stays in CGS. The safe range is 18 to 31 and 0 to 12, but commits after a link reset wait for
SYSREF, so the link can leave CGS only after a SYSREF event has moved the grid and the lanes,
timed again on it, suit the R then in force.

Take the reset parameter set as an example (F = 4, K = 32, E = 1, R = 16), so the LEMC period is
32 cycles and one multiframe is also 32 cycles. A SYSREF event in cycle 100 puts LEMC boundaries
at 106, 138 and so on. Lane 0 delivers block 0 of an EMB in cycle 109 (d_0 = 3) and lane 1, five
cycles later, in cycle 114 (d_1 = 5 + 3 = 8).

.. list-table::
   :header-rows: 1

   * - Event (block p)
     - Lane 0
     - Lane 1
   * - On the west pins
     - 109 + p
     - 114 + p
   * - Written at the edge ending
     - 111 + p
     - 116 + p
   * - First cycle it can be read
     - 112 + p
     - 117 + p
   * - Read address cycle (c_L + 2 + R + p)
     - 124 + p
     - 124 + p
   * - Last cycle it can be read
     - 142 + p
     - 147 + p
   * - Its octets on the east pins (c_L + R + 12 + q, q = p)
     - 134 + p
     - 134 + p
   * - Pin-to-pin latency
     - 25 cycles
     - 20 cycles

Octets of block p that the crossbar places in output position p - 1 leave one cycle earlier.
With this skew, R + n·32 must lie between 9 and 34, so R may be 9 to 31, or 0 to 2 with the
read in the next LEMC period. At R = 9 lane 1 is read in the first cycle in which it can be. At
R = 2 lane 0 is read in cycle 142 + p, the last cycle before the next EMB overwrites it, and the
latencies become 43 and 38 cycles.


Deskew buffer
-------------

Each lane writes its 64 payload bits into two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros side
by side, octets 0 to 3 (bits 63 to 32) in ``u_sram_high`` and octets 4 to 7 in ``u_sram_low``.
Port A writes and port B reads. The 204C stream gives a block's position only within the extended
multiblock, so the write address and the release pointer both wrap at 32E. The buffer depth of 256
therefore supports E up to 8. Blocks are written only while the lane is EMB-locked.

A lane's data is passed into the crossbar only while its ``lane_valid`` is set, as the
`interface document <interface.rst>`__ specifies. ``lane_valid`` is also the lane's read enable,
so a masked lane reads nothing. The mask is applied after the R1 registers, which keeps the SRAM
access path free of gates, and the lane delivers zeros as if R1 had loaded them. This keeps every
output known after reset, also in a four-state simulation.

The wrapper ``sram_2p_256x32`` has the ports ``clk``, ``wr_en``, ``wr_addr``, ``wr_data``,
``rd_en``, ``rd_addr`` and ``rd_data``. It drives ``A_MEN`` and ``A_WEN`` from ``wr_en`` and
``B_MEN`` and ``B_REN`` from ``rd_en``, ties ``A_DLY`` and ``B_DLY`` to 1, the bit masks to all
ones and ``A_REN`` and ``B_WEN`` to 0, and holds the BIST inputs at 0. Memory test is outside this
block's scope.


Remap crossbar
--------------

The crossbar demaps the 204C transport and repacks it into the four 204B lanes. For each input
lane it holds a window of octets by age, where age 0 is the last octet of the newest block in
the window, age 7 its first octet and age 8 the last octet of the block before. The window spans
ages 12 - W/8 to 11 + W/8 on each lane, where W is ``WINDOW_NIBBLES``, so it holds W nibbles of
both lanes together. W is a multiple of 8 from 48 to 96, and the design uses W = 96.

For output EMB position q, lane l (0 to 3) and octet slot k (0 to 3, slot 0 sent first), the
source octet is found as follows. With n = 4q + k, the frame is f = n div F and the octet within
the link's frame is o = l·F + (n mod F). The input lane is o div 2F and the octet index on that
lane is m = f·2F + (o mod 2F). The octet is number m mod 8 of block m div 8, and its age is
8·((q + 1) - (m div 8)) + 7 - (m mod 8). Each output nibble selects from every window nibble,
but with the supported sets the two nibbles of an octet always come from one source octet. The
select pattern depends only on F and on q modulo P, where P is F divided by the greatest common
divisor of F and 4.

The window register holds ages 0 to 11 + W/8 of each lane, that is 8·(12 + W/8) flops per lane.
The ages below 12 - W/8 only feed the shift, and at W = 96 there are none. Each output nibble is
selected in two stages. R3 picks one nibble within each group of 16 window nibbles (8 ages) of one
lane, so it holds one candidate per output nibble and group, and R4 picks among the 2 x ceil(W/32)
groups of both lanes. The selects come from a table that is built at elaboration from the mapping
above. It is indexed by F - 1 and by the position of the block in R1 modulo P, and q is one less
than that position. The periods that occur are 1, 2, 3, 5 and 7. No crossbar flop has a reset, so
the crossbar output is unknown for three cycles after reset and then follows R1, which delivers
zeros while the lanes are masked. The transmitters send /K/ in that time and do not use it.

A larger window supports more values of F at the same throughput. Throughput does not change
with W, only the set of supported frame sizes does, so W was chosen by trial synthesis
(``flow/synth/jbr_link.tcl``) to bring the partition nearest the planned 17,000 cells. Without
the buffers that ABC inserts, the partition came to 11,876 cells at 48 nibbles, 13,396 at 64 and
15,588 at 96. The design therefore uses 96 nibbles, which also serves the most frame sizes. The
block aligners added later (second review) brought it to 18,118 cells at 96 nibbles, which is
still the window nearest 17,000, since 64 nibbles would now give about 16,000 (an estimate from the aligners' growth).


Parameter sets
~~~~~~~~~~~~~~

A parameter set is supported when every rule below holds. A commit of a set that breaks any of
them is refused (see the `interface document <interface.rst>`__).

* F is served by the crossbar, that is bit F - 1 of ``jbr_pkg::xbar_f_mask(WINDOW_NIBBLES)`` is
  set. The mask sets the bit when every source octet that the crossbar needs for F lies within
  the window's ages, as computed above for the q of one select period, and some E from 1 to 8
  makes 128E a multiple of F.
* 1 <= K <= 32 and 1 <= E <= 8, which the register fields give.
* K·F is a multiple of 4 and 20 <= K·F <= 256.
* K·F/4 divides 32E, so that the LMFC divides the LEMC.
* R <= 32E - 1.

One LEMC period of 32E cycles carries 128E octets on each 204B lane, where a multiframe is K·F
octets, hence the divisibility rule. It also makes 128E a multiple of F, so whole frames fill the
EMB. E = 3 and E = 6 are the only values that allow F = 3, 6 or 12, E = 5 the only one for F = 5
and 10, and E = 7 the only one for F = 7. M, N, N', S, CS, HD, DID and BID are carried in ILAS only
and are not checked by the bridge.

The reference model generates the table below (``model/window_table.py``) for F = 1 to 16. For
each F it lists a sample layout that fills the frame, the E and K that pass the other rules, and
whether each window size holds every source octet. A frame size is usable with a window when its
row lists some E and K and has "yes" in that window's column.

.. include:: ../model/window_table.rst

At 96 nibbles the crossbar serves F = 1 to 8, 10 and 12. F = 9 fits the window too, but 128E is
never a multiple of 9 for E up to 8, so F = 9 has no legal set and its bit in the mask is clear.
The supported sets therefore include the reset set (F = 4, K = 32, E = 1), F = 1, 2, 4 and 8 at
any E, F = 3, 6 and 12 at E = 3 or 6, F = 5 and 10 at E = 5, and F = 7 at E = 7. For an F that the
crossbar does not serve, every output nibble would repeat window nibble 0, which is why such sets
are refused at commit.


Memories and their timing
-------------------------

Each partition has four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (702.83 x 136.97 um). All
signal pins lie on one long edge, with the data pins spread over its whole length and the clock,
enable and address pins near its middle (``A_CLK`` at x = 366 um, ``B_CLK`` at x = 337 um).

The SRAM read access nearly fills the period, and the SRAM's input hold is long, so both are
derived here from the Liberty tables with the grade's derates. The figures below are printed by
``scripts/sram_timing.py``, which reads the installed Liberty files and ``setRC.tcl`` of the
platform, so they can be regenerated after a kit update.

.. code-block:: console

   $ python3 scripts/sram_timing.py

Clock arrangement
~~~~~~~~~~~~~~~~~

A deliberate SRAM clock lead taken from high in the tree does not work under the grade, because the
late derate on the SRAM's long unshared branch costs more than the lead gains (see the `design
review <design_review.rst>`__). No SRAM clock pin gets a lead, and SRAM input hold is met with
delay cells. The flow takes the SRAM clock pins off the clock net before the tree is built, and
then gives each pin a leaf buffer of its own on the branch net that drives the leaf buffers of most
of its registers (the W2 registers for ``A_CLK`` and the R1 registers for ``B_CLK``), so that the
pin and those registers part at one buffer. In layout r15 that branch serves 7 to 15 of each
pin's 32 or 41 registers (``4_sram_clock.rpt``). The other registers, and the read address and
read enable registers in ``release_ctrl``, part from the SRAM clock higher in the tree, so their
unshared clock path reaches about 1.0 ns at slow and 0.45 ns at fast on each side. The delay cells are therefore derived from the measured paths (see `Delay cells
from the measured clock tree`_).

Conditions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slow corner
     - Fast corner
   * - SRAM view
     - ``slow_1p08V_125C``
     - ``fast_1p32V_m55C``
   * - Standard cell view
     - ``slow_1p08V_125C``
     - ``fast_1p32V_m40C``
   * - Clock transition at the SRAM clock pins
     - 0.192 ns (table index 4)
     - 0.112 ns (table index 4)
   * - Transition at the SRAM inputs
     - 0.0616 ns (table index 2)
     - 0.0344 ns (table index 2)
   * - Clock transition at the registers
     - 0.174 ns (index 2)
     - 0.0966 ns (index 1)
   * - Read register
     - ``sg13g2_sdfrbpq_1`` within 50 um of the ``B_DOUT`` pin
     - same
   * - ``B_DOUT`` load
     - 11.2 fF (50 um of wire at the platform's signal RC, plus the D pin)
     - 11.6 fF
   * - Delay cell
     - ``sg13g2_dlygate4sd3_1``, 10 um apart
     - same

The fast SRAM view is characterized at -55 C, while the standard cell fast corner is at -40 C.
The kit has no SRAM view at -40 C, so the SRAM's fast figures are taken 15 C colder than the
rest of the path. We do not know the size of that difference, so the fast hold margins below are
estimates and we keep them positive without the leaf buffer's help. The fast SRAM view is
characterized at smaller transitions than the slow one, so we use the same index positions in
both views.

Read path
~~~~~~~~~

The read path runs from ``B_CLK`` through the access to ``B_DOUT`` and into the R1 register.
Its slack is the period less the aged access, the wire, the flop setup and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Fast
     - Source
   * - ``B_CLK`` to ``B_DOUT``, rise
     - 5.347
     - 1.946
     - ``cell_rise`` at clock index 4, load between index 3 (0.0100 pF) and 4 (0.0339 pF)
   * - ``B_CLK`` to ``B_DOUT``, fall
     - 5.232
     - 1.909
     - ``cell_fall``, same point
   * - Access times 1.134
     - 6.064
     - 2.206
     -
   * - Wire (50 um, Elmore, times 1.134)
     - 0.001
     - 0.001
     - ``set_wire_rc -signal``
   * - Flop setup
     - 0.312
     - 0.125
     - ``sg13g2_sdfrbpq_1`` D ``setup_rising`` at the ``B_DOUT`` transition (0.085 and 0.034 ns)
   * - Setup uncertainty
     - 0.225
     - 0.225
     -
   * - Slack
     - 0.899
     - 4.943
     - 7.5 - 6.064 - 0.001 - 0.312 - 0.225 at slow

At the clock transition limit of 0.5 ns the access rises to 5.433 ns and the slow slack falls to
about 0.80 ns. The leaf buffer on the read register's clock adds about 0.95 x 0.175 = 0.17 ns
at slow that we do not count. The R1 registers must be placed within about 50 um of the data
pins. Each further 100 um of wire adds about 17 fF, which slows the access by about 0.04 ns
after the derate (the slope of the ``cell_rise`` table is 2.2 ns/pF there).

Write hold and delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each SRAM input that a register drives, the hold margin is the early-derated launch (clock
to Q of the register plus the delay cells) less the late-derated SRAM clock wire, the SRAM's hold
requirement and the hold uncertainty:

::

   M = 0.95 (t_CQ + sum of t_delay) - 1.134 t_clock_wire - t_hold - 0.05

Here t_CQ is 0.361 ns at slow and 0.152 ns at fast (``sg13g2_sdfrbpq_1``, smaller of rise and
fall, into one delay cell). One ``sg13g2_dlygate4sd3_1`` adds 0.572 ns at slow and 0.248 ns at
fast, and the 100 um clock wire to the SRAM pin adds about 3 ps. The hold requirement is the
larger of ``rise_constraint`` and ``fall_constraint`` of the ``hold_rising`` arc at clock index 4
and data index 2.

.. list-table::
   :header-rows: 1

   * - Pin
     - Hold, slow
     - M with 0 / 1 / 2 cells, slow
     - Hold, fast
     - M with 0 / 1 / 2 cells, fast
     - Cells
   * - ``A_DIN``
     - 1.043
     - -0.753 / -0.210 / +0.336
     - 0.394
     - -0.303 / -0.067 / +0.170
     - 2
   * - ``A_ADDR``
     - 0.970
     - -0.680 / -0.137 / +0.409
     - 0.404
     - -0.312 / -0.077 / +0.160
     - 2
   * - ``A_WEN``
     - 0.497
     - -0.208 / +0.336 / +0.882
     - 0.240
     - -0.148 / +0.087 / +0.324
     - 1
   * - ``A_MEN``
     - 0.497
     - -0.208 / +0.336 / +0.882
     - 0.243
     - -0.152 / +0.083 / +0.320
     - 1
   * - ``B_ADDR``
     - 0.970
     - -0.680 / -0.137 / +0.409
     - 0.404
     - -0.312 / -0.077 / +0.160
     - 2
   * - ``B_REN``
     - 0.532
     - -0.243 / +0.301 / +0.847
     - 0.251
     - -0.160 / +0.076 / +0.312
     - 1
   * - ``B_MEN``
     - 0.497
     - -0.208 / +0.336 / +0.882
     - 0.243
     - -0.152 / +0.083 / +0.320
     - 1

Without unshared clock, data and address pins need two delay cells and the enables one, at both
corners, and the slow corner decides the count. The leaf buffer would add another 0.17 ns at slow and 0.07 ns at fast.
An ``sg13g2_dlygate4sd1_1`` in place of the second cell on a data pin is not enough (0.213 ns
instead of 0.575 ns leaves -0.01 ns at slow). With two cells the setup slack at the SRAM inputs
stays above 4.9 ns at slow, because the SRAM's setup requirement is small or negative.

The script ends with this summary for the installed kit:

.. code-block:: text

   == delay cells per SRAM input pin (no leaf credit, margin >= 0 at both corners)
   A_DIN   slow 2 fast 2 placed 2 margin slow +0.336 fast +0.170
   A_ADDR  slow 2 fast 2 placed 2 margin slow +0.409 fast +0.160
   A_WEN   slow 1 fast 1 placed 1 margin slow +0.336 fast +0.087
   A_MEN   slow 1 fast 1 placed 1 margin slow +0.336 fast +0.083
   B_ADDR  slow 2 fast 2 placed 2 margin slow +0.409 fast +0.160
   B_REN   slow 1 fast 1 placed 1 margin slow +0.301 fast +0.076
   B_MEN   slow 1 fast 1 placed 1 margin slow +0.336 fast +0.083
   == read slack slow 0.899 ns, fast 4.943 ns

Delay cells from the measured clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM has 52 driven inputs, ``A_DIN`` (32), ``A_ADDR`` (8), ``B_ADDR`` (8) and the four
enables, so a partition has 208. The W2 address register and the W2 enable register of a lane
serve both of its SRAMs, and the wrapper drives ``A_MEN`` and ``A_WEN`` from one enable. One
``rd_addr`` register in ``release_ctrl`` drives ``B_ADDR`` of all four SRAMs, and each lane's read
enable register drives ``B_MEN`` and ``B_REN`` of its two SRAMs. The RTL instantiates no delay
cells, so they come from the flow's hold repair.

When the register and the SRAM clock pin part below the root, the margin of the table above
becomes

::

   M = M_0 + L - C

where M_0 is the margin with the same number of cells and no unshared clock, L is the register's
clock arrival after the last buffer that it shares with the SRAM clock pin, early-derated, and C
is the SRAM clock pin's arrival after that buffer, late-derated. With equal branches C - L is
0.184 ns per nanosecond of branch, and any skew between the branches adds to it. We took L and C
for all 208 inputs from their hold paths in the routed partition (layout r15, ``6_final.odb``
extracted with the kit's rules at each corner, ``func`` constraints with the grade's derates). The table gives the pin of each kind with the largest C - L.

.. list-table::
   :header-rows: 1

   * - Pin
     - L / C at slow (ns)
     - L / C at fast (ns)
     - Cells for M >= 0, slow / fast
     - Cells in the routed partition
     - Sign-off hold slack, slow / fast (ns)
   * - ``A_DIN``
     - 0.677 / 1.071
     - 0.307 / 0.497
     - 3 / 3
     - 1 or 2
     - +0.165 / +0.031
   * - ``A_ADDR``
     - 0.739 / 0.993
     - 0.370 / 0.497
     - 2 / 2
     - 1 or 2
     - +0.244 / +0.048
   * - ``A_WEN``, ``A_MEN``
     - 0.824 / 1.071
     - 0.366 / 0.497
     - 1 / 2
     - 1, shared
     - +0.676 / +0.205
   * - ``B_ADDR``
     - 0.786 / 1.101
     - 0.345 / 0.502
     - 2 / 2
     - 0 or 1
     - +0.333 / +0.027
   * - ``B_REN``, ``B_MEN``
     - 0.792 / 1.101
     - 0.348 / 0.502
     - 2 and 1 / 2
     - 0 or 1, shared
     - +0.445 / +0.097

Data and address pins need two cells, and 2 of the 128 ``A_DIN`` pins need three, because their
W2 registers part from the SRAM clock near the root (``clkbuf_1_0_3_link_clk``). The enables need
two cells at fast, because one cell keeps only about +0.08 ns there before the 0.13 to 0.15 ns
that their branches cost, and ``B_REN`` needs two at slow as well. Counted per pin, that is 411
cells. A cell ahead of a register's fan-out serves every pin that the register drives, so 314
cells are enough (258 on ``A_DIN``, 32 on ``A_ADDR``, 16 on ``B_ADDR`` and 4 on each pair of
enables), about 5,100 um² or 0.3% of the band.

The hold repair placed 278 delay cells on these paths, none to two a pin. Sign-off's timing of
the same database (``signoff run signoff/jbr_link.toml --only slack``) meets hold on every SRAM
input at both corners in ``func`` and in shift, with the worst slack +0.027 ns at fast on a
``B_ADDR`` pin. On 79 of the 208 inputs the repair uses fewer cells than the derivation asks,
because it also counts the buffers and wire on the path, which the derivation leaves out. Our own
timing, which gave L and C, finds larger hold slacks on these pins than sign-off (by up to
0.26 ns on the read enables at fast). Sign-off also scales the extracted capacitance, but we have
not traced the whole difference, so the slack column is sign-off's. The figures hold for this tree only. A change to the tree or to the hold
repair changes L, C and the placed cells, and the table must then be measured again.

Any clock lead that is added later must be derived the same way, with the late derate on the
SRAM's branch and the early derate on the register's, at both corners.


Floorplan
---------

The die is 3,066.72 x 2,373.84 um (aspect 1.29). From north to south it holds the top strip
(268.38 um), then ``u_link0`` to ``u_link3`` as identical bands of 3,046.56 x 506.52 um in R0, with
channels of 18.90 um between the bands and margins of 10.08 um on the west and east and 11.34 um
on the north and south. ``u_link0`` lies directly under the strip. These figures come from runs
r11 and r12 in runs/. The plan's first estimate was a band of 2,980 x 515 um and a die of
3,000 x 2,320 um, from 17,000 cells at 25 um² each.

Partition band
~~~~~~~~~~~~~~

The band is sized from the routed area of the real netlist, because scan, the clock tree and
repair add to the synthesized area. Run r06 routed 379,044 um² of cells from 258,460 um² of
synthesized logic, a ratio of 1.47. The block aligners of the second review brought the
synthesized logic to 287,628 um², and the band was sized again from that (run r11).

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - Cells, routed (estimate)
     - 287,628 x 1.47 um²
     - 422,800 um²
   * - SRAMs
     - 4 x 702.83 x 136.97 um²
     - 385,066 um²
   * - Core at 53%
     - (422,800 + 385,066) / 0.53
     - 1,524,000 um²
   * - Band for a die of aspect 1.3
     - width = 1.3 x (4 x height + strip + channels + margins), width x core height = core area
     - 3,046.56 x 506.52 um (core 3,042.72 x 498.96 um, 132 rows)
   * - Utilization, routed
     - (421,955 + 385,067) / 1,518,196 (run r11)
     - 53.2%

The height follows from the SRAM rows. The north row (R0, pins facing south) sits under a 35 um
strip that carries the north pins and their registers, and the south row (MX, pins facing north)
is flush with the south edge, so every SRAM data pin faces the middle channel. The middle
channel of about 180 um (about 170 um between the 5 um keep-outs) holds the W2 and R1 registers of all
four SRAMs, the 400 delay cells and the 128 read data wires on their way east, and its height
also takes the 132 west pins. Utilization is standard cells plus SRAMs over the
partition core, measured on the routed partition, and must be 53% within two points. The band is
re-derived from the first placed run.

From west to east the band holds these regions. They guide placement and are not fences.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
     - Cell density
   * - RX
     - 0 to 250
     - ``rxc_lane`` x2 and ``release_ctrl``, full height, 204C pins on the west edge
     - 72.9% for its units if held inside (routed), relieved by the middle channel
   * - SRAM block
     - 250 to 1,659
     - Lane 0 in the west column, lane 1 in the east column (2 x 702.83 + 3.36 um gap),
       registers and delay cells in the middle channel
     - about 10% in the channel (estimate), before the receive lanes spread into it
   * - Clock corridor
     - 1,665 to 1,675
     - Placement blockage and Metal4 routing blockage for the spine
     - none
   * - Crossbar and TX
     - 1,680 to 3,045
     - ``remap_xbar`` in the west part, ``txb_lane`` x4 and ``txb_link_fsm`` at the east edge
     - 46% (estimate)

The receive units take 90,918 um² of routed cells (2,805 and 2,823 cells in the two lanes and
397 in ``release_ctrl``), which is 72.9% of the RX region's 250 x 498.96 um. These figures come
from layout r15. Because the region is only a guide, placement spreads the lanes into the west
half of the middle channel, toward their SRAMs. Only 32% of their area lies inside x < 250 um,
and the region holds 35,221 um² of cells in all (28%). The
east region takes 12,200 cells x 25 um² = 305,000 um² over 1,300 x 515 = 669,500 um². The
204B pins are spread over the full height of the east edge. The north pins are spread over the
parts of the edge where their logic sits, and the reset and scan control pins sit next to the
corridor.

Die
~~~

The die is derived by the top's floorplan script from the partition's abstract, 3,046.56 x
506.52 um (134 rows). Rows and sites start at the die origin, so the margins are whole sites and
rows, 10.08 um (21 sites) west and east and 11.34 um (3 rows) south and north. The bands are
stacked with channels of five rows (18.90 um), so every band starts on the same row and track
phase and each PHY pin lies on a Metal3 track level with its partition pin. The strip holds the
top's own cells: 273,888 um² synthesized times 1.33, the placed-to-synthesized ratio of the last
placed top, is 364,035 um², which at 45% of a band-wide strip needs 265.6 um, rounded up to 71
rows (268.38 um).

* Width: 10.08 + 3,046.56 + 10.08 = 3,066.72 um
* Height: 11.34 + 4 x 506.52 + 3 x 18.90 + 268.38 + 11.34 = 2,373.84 um, aspect 1.29

Rows that touch a partition are cut, so each channel keeps three rows for taps, feed buffers and
repeaters. A soft blockage over each channel keeps global placement out of it, and each
synthesized cell that global placement still leaves south of the strip (over a partition, from
its residual overlap) is moved straight north onto the strip's first row before repair and
legalization. The channels then hold only the corridor's cells and the buffers that repair puts
on the drops (run r44). The strip was 42% full after placement and 48% after its clock tree and repair (run
r07). It holds the APB register file, SYSREF and SYNC~ capture at their pins, the four LEMC and
LMFC generators and the counters. The tap buffers of ``u_link1`` to ``u_link3`` sit in the
channels over the corridor.

TopMetal1 over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top signals reach ``u_link1`` to ``u_link3`` on TopMetal1 over the partitions and drop into the
channel above their partition. The platform's TopMetal1 tracks (2.28 um pitch) are closer than a
1.64 um wire with 1.64 um spacing allows, so the top's floorplan script makes TopMetal1 tracks at
3.28 um, offset to fall between the partitions' straps.

The partition grid puts 2.2 um TopMetal1 straps every 37.8 um. Each strap, with the spacing and
half a wire on either side, removes 2.2 + 2 x (1.64 + 0.82) = 7.12 um of track positions. Over
the 2,977 um core there are 2,977 / 3.28 = 907 positions and 79 straps, which remove about 170,
so about 735 tracks are usable. Each partition has 101 north signal pins besides ``link_clk``
(the ports of the `interface document <interface.rst>`__ other than the 204C and 204B lanes), so
303 signals cross ``u_link0``, 202 cross ``u_link1`` and 101 cross ``u_link2``. The partition's
abstract is written without bloating TopMetal1.


Clock structure
---------------

``link_clk`` enters on the north edge above the corridor. A chain of clock buffers in the strip
brings the mean insertion delay to the target, and ends in the root buffer at the head of the
corridor. The root drives a spine that runs down the corridor on Metal4 at double width and
spacing. One tap buffer in each channel (in the strip for ``u_link0``) drives that partition's
``link_clk`` pin. The top's own registers get a tree from the same root, balanced to the
partitions' internal insertion from their Liberty views. Inside a partition the tree starts at
the corridor, each SRAM clock pin hangs on the branch that drives the leaf buffers of most of its
registers (see `Clock arrangement`_), and the leaves are balanced.

The targets are 0.7 ns of skew and 5.1 ns of mean insertion delay at the slow corner, measured flat
over all registers by the project's own script, with the SRAM clock pins reported beside that
figure. The spine runs about 1,770 um from the root to the last tap, in the channel above
``u_link3``. At double width Metal4 has about 0.32 ohm/um and 0.17 fF/um, so the distributed RC to
the last tap is about 0.08 ns, and the four partitions' clock pins differ by less than 0.1 ns.
Below the root we expect about 2 ns (root 0.2 ns, spine up to 0.3 ns, tap 0.2 ns, partition tree
1.1 to 1.3 ns), so the chain ahead of the root supplies the remaining 3 ns or so. That chain is
common to every register-to-register path, so the derate on it is removed by clock reconvergence
pessimism removal. The partition's own tree turned out longer than expected. In layout r15 its
registers' late arrival, with the grade's derates, is 1.97 to 2.51 ns at slow and 0.84 to
1.09 ns at fast from the partition's clock pin (``make clock-report-link``), so the tree alone
uses about the 2.0 ns that the next paragraph allows below the root.

Two rules follow from the boundary budgets below. At most 2.0 ns of insertion may lie below the
root buffer at the slow corner, and the skew between the strip's registers that talk to a
partition and that partition's north-pin registers must stay within 0.2 ns at both corners.

The double-width trunks meet Metal5 straps only over the SRAMs, where the 30 um strap pitch
leaves trunk tracks free. Over the logic Metal4 and Metal5 carry no straps. ``apb_clk`` stays in
the strip.


Power grid and IR drop
----------------------

The partition's logic is fed from Metal1 rails that connect straight to TopMetal1 straps of
2.2 um every 37.8 um, alternately VDD and VSS, which are the partition's supply pins. Metal5 runs
parallel to Metal1 in this kit, and Metal5 straps over the logic stopped the grid generator where
they crossed the rails' channels (PDN-0179), so the logic has no Metal5 straps. Each SRAM has its
own Metal5 straps of 1.8 um, a VDD and VSS pair every 30 um, across its Metal4 supply pins and up
to TopMetal1. The TopMetal1 pair pitch of 75.6 um is offset so that the corridor lies midway
between two straps and no via stack lands on the spine's Metal4. The top grid has TopMetal2 straps, which carry the chip's power
and are the top's supply pins, joined to the partitions' TopMetal1 pins by a macro grid. TopMetal1
straps and Metal1 rails serve the strip and the channels.

The static drop limit of 2% per rail is shared out between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 1.2 V
     - Measured from
   * - Partition
     - 1.2%
     - 14.4 mV
     - its TopMetal1 pins to every cell and SRAM supply pin
   * - Top
     - 0.8%
     - 9.6 mV
     - its TopMetal2 pins to the partitions' TopMetal1 pins and the strip's cells

Both figures come from the sign-off IR analysis on the routed level with the activity of the
sustained bench run. Sign-off measured 0.147% on the partition (run r13 on layout r11) and
0.314% on the top (run r14).


Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM clock to R1 register
     - Derived above, 0.90 ns of slack at slow.
   * - Register to register between the levels, setup
     - 4.0 ns on the sending level (register to pin, including the wire over the partitions) and
       2.5 ns on the receiving level (pin to register, including setup). The last 1.0 ns covers
       uncertainty, the skew between the two registers and the derate on the unshared clock path.
   * - Register to register between the levels, hold
     - The receiving level assumes that data can change 0.3 ns before the mean clock edge, and
       the sending level keeps its data from changing earlier. Each level repairs its own hold.
   * - West and east pins
     - The PHY budgets of the `interface document <interface.rst>`__ plus the wire across the
       10 um margin, held by the partition's own constraints.
   * - APB to link crossings
     - ``set_max_delay -ignore_clock_latency`` of 7.5 ns with ``set_false_path -hold``.
   * - Scan ports in ``func``
     - No setup from ``scan_in`` or to ``scan_out`` at either level (``set_false_path
       -setup``), and hold as for the other north pins. With ``scan_en`` at 0 every scan flop
       has SCE low, so Q follows D alone, and ``scan_in`` reaches only SCD pins, so a late scan
       bit changes no register. ``scan_out`` is read by the tester in shift only. Shift mode
       times every scan path for setup and hold at both corners on the same clock trees.

Budgets count from the mean clock arrival at the registers. Placed timing at the slow corner,
with scan flops, clock gates, derates and uncertainty in, must be within 5% of the period before
the first full pass.

Check of the boundary budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level closes its budget against the mean clock arrival. A flat analysis adds what neither
level sees: the skew s between the launching and the capturing register, and the derate on the
clock path below the branch point (L_launch late at 1.134 and L_capture early at 0.95 for setup,
the reverse for hold). The part of the clock path above the branch point is common and its
derate is removed. For setup the reserve must cover

::

   0.225 + s + 0.134 L_launch + 0.05 L_capture <= 1.0

and for hold the sending level's earliest change (clock to Q of its register, early-derated, plus
the 0.3 ns assumed by the receiver) must cover the skew and the derate:

::

   0.95 t_CQ + 0.3 >= s + 0.05 L_launch + 0.134 L_capture

Clock to Q of ``sg13g2_sdfrbpq_1`` is 0.361 ns at slow and 0.152 ns at fast. The fast corner
scales clock path delays by about 0.54 (``sg13g2_buf_8`` at 0.174 ns and 0.0234 pF), so 2.0 ns
at slow is about 1.08 ns at fast. We keep the skew at 0.2 ns at both corners.

.. list-table::
   :header-rows: 1

   * - Case
     - Corner
     - L (ns)
     - s (ns)
     - Setup use of the 1.0 ns
     - Hold margin
   * - Whole insertion below the branch, skew at the target
     - slow
     - 5.1
     - 0.7
     - 1.863 (fails by 0.863)
     - -0.995
   * - Same
     - fast
     - 2.75
     - 0.7
     -
     - -0.762
   * - Chain ahead of the root, L <= 2.0 ns, s <= 0.2 ns
     - slow
     - 2.0
     - 0.2
     - 0.793 (0.207 left)
     - +0.075
   * - Same
     - fast
     - 1.08
     - 0.2
     -
     - +0.045

The budgets therefore hold only with the two clock rules of the previous section. The global
skew target of 0.7 ns alone does not suffice for the registers at the boundary. Setup is not
checked at the fast corner.


Verification
------------

The reference model in ``model/`` and one self-checking top-level testbench are written from this
specification and the `interface document <interface.rst>`__. The testbench drives all four links,
decodes the 204B lanes and checks samples, latency and register behaviour against the model. Its
sustained workload run measures the lowest link's payload bits per cycle over the user data window,
which must be at least 128. The project's own scripts cover scan shift through every chain, a
four-state reset check in Icarus, flat timing across the hierarchy including the boundary pairs
above, skew and insertion delay, partition utilization, the trunk rule report and the two latency
limits. Figures that name a run or a commit were measured there. The others are derived from the
Liberty tables or are estimates.
