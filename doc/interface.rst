Interface
=========

This document specifies what is seen at the ports and registers of ``coiba_jbr`` and of its
partition ``jbr_link``, fully enough to verify from. All cycle numbers are ``link_clk`` cycles.
Cycle t of a pin is the clock period that ends with rising edge t+1, so a value present in cycle
t is sampled at that edge. The pipeline and the pin-to-pin latency are derived in the
`specification <specification.rst>`__ (section Release and latency).


Top-level ports
---------------

Link k (0 to 3) uses 204C lanes 2k and 2k+1 and 204B lanes 4k to 4k+3. Budgets count from the
mean clock arrival at the registers. Inputs are driven by ``sg13g2_buf_2``. Outputs see 20 fF at
the PHYs and 30 fF on APB.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget in ``func``
   * - ``link_clk``
     - in
     - 1
     - north
     -
     - 133.33 MHz
   * - ``apb_clk``
     - in
     - 1
     - north
     -
     - 50 MHz, asynchronous to ``link_clk``
   * - ``link_rst_n``
     - in
     - 1
     - north
     -
     - asserted low, asynchronously
   * - ``apb_rst_n``
     - in
     - 1
     - north
     -
     - asserted low, asynchronously
   * - ``rxc_l0_block`` to ``rxc_l7_block``
     - in
     - 66 each
     - west
     - ``link_clk``
     - input 2.7 ns
   * - ``txb_l0_data`` to ``txb_l15_data``
     - out
     - 40 each
     - east
     - ``link_clk``
     - output 2.7 ns
   * - ``sysref``
     - in
     - 1
     - north
     - ``link_clk``
     - input 4.1 ns
   * - ``sync_n[3:0]``
     - in
     - 4
     - north
     - ``link_clk``
     - input 4.1 ns, bit k for link k, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - ``apb_clk``
     - input 8 ns
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - north
     - ``apb_clk``
     - input 8 ns, byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - north
     - ``apb_clk``
     - input 8 ns
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 34
     - north
     - ``apb_clk``
     - output 8 ns
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - 0 in ``func``, 1 in shift
   * - ``scan_mode``
     - in
     - 1
     - north
     -
     - 0 in ``func``, 1 in shift
   * - ``scan_in[39:0]``
     - in
     - 40
     - north
     - shift
     - 10 ns outside (a quarter of the 40 ns period)
   * - ``scan_out[39:0]``
     - out
     - 40
     - north
     - shift
     - 10 ns outside (a quarter of the 40 ns period)

Scan chains 0 to 7 are the top's, and chains 8 + 8k to 15 + 8k are partition k's. The RTL drives
``scan_out`` with 0, and the flow stitches the chains, so in the layout each ``scan_out`` bit is the
last register of its chain. Its value in ``func`` is therefore not specified.


Partition ports
---------------

All ``cfg_*``, ``cfg_load``, ``lemc_start``, ``lmfc_start`` and ``sync_n`` are registered once at
the partition's north pins before use. In reset these registers hold the reset set, 0 for the
three pulses and 1 for ``sync_n``. The ``cfg_*`` inputs are static between ``cfg_load`` pulses
and change in the cycle of the pulse. The units' status is registered once more at the north
pins, so every ``sts_*`` output shows a unit's state or pulse one cycle after the unit makes it,
and ``sts_tx_state`` resets to CGS. ``sts_emb_start`` is the exception. It passes two registers, so
that it keeps its place three cycles after the block's last word on the west pins. ``link_rst_n``,
``scan_en`` and ``scan_mode`` are buffered to their loads and never registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``link_clk``
     - in
     - 1
     - north, at the corridor
     - Link clock from the top's spine tap.
   * - ``link_rst_n``
     - in
     - 1
     - north
     - The top's synchronized link reset. It asserts without a clock and releases on a
       ``link_clk`` edge.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - north
     - Scan controls.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - north
     - Scan chains. ``scan_out`` is 0 in the RTL.
   * - ``rxc_l0_block``, ``rxc_l1_block``
     - in
     - 66 each
     - west
     - 204C lanes 0 and 1 of the link, within the middle channel's height.
   * - ``txb_l0_data`` to ``txb_l3_data``
     - out
     - 40 each
     - east
     - 204B lanes 0 to 3 of the link, from the R8 registers.
   * - ``cfg_f_minus1``
     - in
     - 5
     - north
     - F - 1, octets per frame per 204B lane.
   * - ``cfg_k_minus1``
     - in
     - 5
     - north
     - K - 1, frames per multiframe.
   * - ``cfg_e_minus1``
     - in
     - 3
     - north
     - E - 1, multiblocks per extended multiblock.
   * - ``cfg_scr``
     - in
     - 1
     - north
     - 204B scrambling enable.
   * - ``cfg_offset``
     - in
     - 8
     - north
     - Release offset R.
   * - ``cfg_m_minus1``, ``cfg_n_minus1``, ``cfg_np_minus1``, ``cfg_s_minus1``
     - in
     - 8, 5, 5, 5
     - north
     - M - 1, N - 1, N' - 1 and S - 1, sent in ILAS only.
   * - ``cfg_did``, ``cfg_bid``, ``cfg_cs``, ``cfg_hd``
     - in
     - 8, 4, 2, 1
     - north
     - DID, BID, CS and HD, sent in ILAS only.
   * - ``cfg_load``
     - in
     - 1
     - north
     - One-cycle pulse when the active set changed or the LEMC was realigned. It
       re-initializes the link.
   * - ``lemc_start``
     - in
     - 1
     - north
     - One-cycle pulse at each LEMC boundary c_L.
   * - ``lmfc_start``
     - in
     - 1
     - north
     - One-cycle pulse in cycles c_L + R + m·K·F/4 (the LMFC delayed by R).
   * - ``sync_n``
     - in
     - 1
     - north
     - Qualified synchronization request from the top, active low, level.
   * - ``sts_blk_lock``, ``sts_hdr_lock``, ``sts_emb_lock``
     - out
     - 2 each
     - north
     - Block lock, header lock and EMB lock per lane, levels.
   * - ``sts_emb_start``
     - out
     - 2
     - north
     - Per lane, one-cycle pulse for each block written at EMB position 0.
   * - ``sts_lane_valid``
     - out
     - 2
     - north
     - Per lane, released data is passed to the crossbar, level.
   * - ``sts_hdr_error``, ``sts_crc_error``, ``sts_emb_error``
     - out
     - 2 each
     - north
     - Per lane, one-cycle pulse per invalid sync header, CRC-12 mismatch, and multiblock or
       EoEMB mismatch.
   * - ``sts_tx_state``
     - out
     - 2
     - north
     - 0 CGS, 1 ILAS, 2 DATA.

The partition has 102 north pins. Its boundary budgets are given in the specification (section
Timing budgets).


204C input lanes
----------------

Each lane delivers one 66-bit word per cycle, bit 65 first. The PHY need not align its words to
the 66-bit blocks: a block may start at any bit of a word, and the lane finds the boundary itself
(see Block lock below). Within a block, bit 65 was sent first, then bit 64, then payload bits 63
down to 0. Payload octet j (j = 0 first) is bits [63-8j -: 8].

The sync header is {bit 65, bit 64}. The value 2'b01 carries sync bit 0 and 2'b10 carries sync
bit 1. The values 2'b00 and 2'b11 are invalid, and their sync bit is taken as 0.

The payload is scrambled by the transmitter with the self-synchronous polynomial
1 + x^39 + x^58, over the payload bits in transmit order and continuously across blocks. Headers
are not scrambled. The receiver descrambles with d[n] = s[n] ^ s[n-39] ^ s[n-58], so it is in
step after 58 bits. Its history is 0 after a link reset.

A multiblock is 32 blocks. The sync bit of block b within a multiblock is bit b of the 32-bit
sync word:

.. list-table::
   :header-rows: 1

   * - Blocks b
     - Sync bits
   * - 0, 1, 2, 3
     - CRC[11], CRC[10], CRC[9], 1
   * - 4, 5, 6, 7
     - CRC[8], CRC[7], CRC[6], 1
   * - 8, 9, 10, 11
     - CRC[5], CRC[4], CRC[3], 1
   * - 12, 13, 14, 15
     - CRC[2], CRC[1], CRC[0], 1
   * - 16, 17, 18, 19
     - 0, 0, 0, 1
   * - 20, 21, 22, 23
     - 0, 0, EoEMB, 1
   * - 24 to 30, 31
     - 0 each, 1

The CRC field of multiblock m+1 carries the CRC-12 of multiblock m's 2,048 scrambled payload
bits, as they are on the wire and in transmit order (block 0 bit 63 first). The polynomial is
x^12 + x^11 + x^3 + x^2 + x + 1, the initial value is 0, there is no final inversion, and CRC[11]
is the first bit sent.

An extended multiblock (EMB) is E multiblocks, with E from 1 to 8. EoEMB is 1 in the last
multiblock of an EMB. A block's EMB position is p = 32·mb + b, with mb from 0 to E - 1, so p runs
from 0 to 32E - 1.

Each EMB starts with a frame. The 204C frame of a link is 4F octets, where F is the number of
204B octets per lane per frame. Lane 0 carries frame octets 0 to 2F - 1 and lane 1 carries 2F to
4F - 1, each as a continuous octet stream of 8 octets per block. Samples (M converters, S samples
each, N' bits each, M·S·N' = 32F bits per frame) are packed MSB first in frame octet order,
converter 0 sample 0 first, then converter 0 sample 1, and so on, as in 204B. The bridge never
inspects sample content or control bits.

Receiver behaviour
~~~~~~~~~~~~~~~~~~

In this section t is the cycle in which the word that holds a block's last bit is on the west
pins. In t+1 the lane holds that word (W0) and the word before it (W0P), forms the block from them
and presents it for writing. The W2 registers at the SRAM pins take it at the end of t+1, and the
SRAM writes it at the end of t+2. Any change of lock that the block causes appears in the lane in
t+2. The ``sts_*`` outputs show its error pulses and lock changes in t+3.

Block lock
~~~~~~~~~~

The lane forms each block from the two latest words with a slip offset s from 0 to 65: in transmit
order, the block is the last s bits of the previous word followed by the first 66 - s bits of the
current one, so s = 0 takes the current word as it is. s is 0 after reset. The lane checks the
sync header of every block, except the first block after each slip, and finds the boundary as
follows:

* While not block-locked, a valid header (2'b01 or 2'b10) counts one, and 64 valid headers in a row
  give block lock (``sts_blk_lock``). An invalid header clears the count and slips the boundary by
  one bit (s becomes s + 1, modulo 66).
* While block-locked, the lane counts the headers of 64 blocks at a time. When 16 of them are
  invalid, the lane loses block lock, slips by one bit and starts counting again. When 64 blocks
  pass with fewer than 16 invalid headers, both counts restart.

From a random boundary the lane locks within a few hundred cycles. ``cfg_load`` does not affect
block lock. Every header and EMB search described below runs on block-locked blocks only, and a
loss of block lock drops header lock and EMB lock in the same cycle.

While block-locked, a block whose sync header is 2'b00 or 2'b11 gives one ``sts_hdr_error``
pulse. Headers are not reported while the lane is not block-locked, so an idle all-zero input gives
no pulses.

Header and EMB lock
~~~~~~~~~~~~~~~~~~~

A block-locked lane that is not header-locked checks the fixed sync bits of a multiblock on the 32 sync bits
that end with the current block (1 at b = 3, 7, 11, 15, 19, 23 and 31, and 0 at b = 16, 17, 18,
20, 21 and 24 to 30). The sync bit of every block formed, block-locked or not, enters this
32-bit history. The first match is taken as block 31, and the check is repeated exactly 32
blocks later. Matches in between are ignored. If the second check passes, the lane is
header-locked (``sts_hdr_lock``) and the next block is block 0. If it fails, the candidate is
dropped and the search resumes with the next block.

While header-locked, the fixed bits are checked at every block 31. A miss gives one
``sts_emb_error`` pulse and drops EMB lock. A second consecutive miss drops header lock as well, in
the same cycle, and the search restarts with the next block on the sync bits already held, which
are not cleared. A passing check clears the count of misses.

EMB lock needs EoEMB = 1 at block 22 of a multiblock received while header-locked. EMB lock
(``sts_emb_lock``) is then set at block 31 of that multiblock, provided that its fixed-bit check
passes, and the next block is block 0 of multiblock mb = 0. While EMB-locked, EoEMB is checked at
block 22 of every multiblock and must be 1 exactly when mb = E - 1. A mismatch gives one
``sts_emb_error`` pulse and drops EMB lock from block 23, so blocks 23 to 31 of that multiblock are
not written. Header lock stays. An EoEMB = 1 that caused a mismatch is not taken as a new boundary,
and the lane waits for the next one.

A ``cfg_load`` pulse at the partition pins in cycle x drops EMB lock at the end of cycle x+1,
because E may have changed, and header lock stays. Blocks on the west pins up to cycle x are still
written at the positions of the old framing, while the lane compares with the new E from the block
of cycle x on. The search for the next EoEMB uses the blocks of cycle x+1 and later.

A block is written to the deskew buffer, at address p, when the lane is EMB-locked in the cycle in
which the block is formed (t+1). For every block written at position 0, ``sts_emb_start`` of the
lane pulses in t+3.

While header-locked, the CRC field of multiblock m+1 is compared with the CRC computed over
multiblock m. A multiblock is checked only when its block 31 was received while header-locked and
header lock still holds at block 14 of the next one. The running CRC restarts at every block 0. A
mismatch gives one ``sts_crc_error`` pulse for block 14 of m+1. CRC errors never change lock.

Lane masking
~~~~~~~~~~~~

The release pointer (the read address) counts from 0 after reset and wraps after 32E - 1. One cycle
after ``lemc_start``, in c_L + 1, it is reloaded so that it presents (32E - R) mod 32E in c_L + 2,
and from then on the address in cycle c is (c - c_L - 2 - R) mod 32E. The reload uses the E and R
of the same cycle, so a ``cfg_load`` three cycles before the boundary is already taken into account.

Both lanes are read with this one pointer. A lane's ``lane_valid`` is decided in every cycle a in
which the address is 0 (a wrap). It becomes 1 there when the lane's EMB lock was 1 in every cycle
from a - 32E to a - 1 and those cycles were one unbroken read period. Between wraps ``lane_valid``
clears as soon as the lane loses EMB lock, so a loss of lock in cycle a - 1 masks the read of
cycle a. A ``cfg_load`` at the pins in cycle x masks both lanes from the read of cycle x+2 and
breaks the period in progress, so the earliest release after a ``cfg_load`` is the second wrap. A
reload that moves the pointer also breaks the period in progress, and if it moves the pointer onto
address 0 it clears both lanes, which in legal use happens only together with a ``cfg_load``. EMB
lock here is the lane's own state, which ``sts_emb_lock`` shows one cycle later, and
``sts_lane_valid`` likewise shows ``lane_valid`` one cycle later.

While a lane's ``lane_valid`` is 0, nothing is read from its SRAMs and it delivers all-zero octets
into the crossbar. The link is then held in CGS (see Link states), so these octets never leave as
user data.

The write of a block and the read of the next EMB's block at the same address would meet on one
edge if the read came in cycle t + 32E + 2. The SRAM macro does not define the result of that
read, so the release offset must keep every read within t + 3 <= c_L + 2 + R + p <= t + 32E + 1,
as the specification derives (section Release and latency). Both lanes must also be read from the
same EMB. The top measures each lane's write phase and flags an offset that breaks either rule
(``SNAP_PHASE``), and the partition holds the link in CGS while the offset breaks one (see Link
states).

204B output lanes
-----------------

``txb_l*_data[39:0]`` carries four code groups per cycle. The code group of octet slot k (slot 0
sent first) is in bits [39-10k -: 10]. Within a code group bit a is the most significant and bit
j the least (abcdei fghj, a sent first), so the word is sent from bit 39 down to bit 0. Encoding
follows IEEE 802.3 clause 36 with a running disparity per lane, RD- after reset and continuous
across all states.

A multiframe is K·F octets per lane, which is K·F/4 cycles, and a frame is F octets per lane.
Octet position 0 of a multiframe is on the east pins in cycles c_L + R + 12 + m·K·F/4, which is 12
cycles after each ``lmfc_start`` pulse at the partition pins. Frame and multiframe positions follow
that grid in every state. User data octets are placed as derived for the crossbar in the
specification (section Remap crossbar). ``sts_tx_state`` shows the state of the words that reach
the east pins three cycles later.

Link states
~~~~~~~~~~~

The four lanes of a link share one state, reported as ``sts_tx_state``.

.. list-table::
   :header-rows: 1

   * - State
     - Octets sent
     - Left when
   * - CGS
     - /K/ (K28.5) on every octet.
     - At a multiframe start, for ILAS, if the link was ready in cycle x+5 (x is the
       ``lmfc_start`` pulse of that start, so this is seven cycles before the start reaches the
       east pins), if it has not been ready in some cycle since the last entry to ILAS, the last
       ``cfg_load`` or the reset, and if the whole previous multiframe was CGS from its start.
   * - ILAS
     - Four multiframes, described below.
     - After the fourth multiframe, for DATA. Link not ready, or ``cfg_load``, for CGS.
   * - DATA
     - User data from the crossbar, scrambled and replaced as described below.
     - Link not ready, or ``cfg_load``, for CGS.

The link is ready in a cycle when ``sync_n`` is 1 at the partition pins in that cycle and, one
cycle later, both lanes have ``lane_valid`` at 1 and the partition has no offset fault. A SYNC~
request, a lane mask and an offset fault therefore act alike. After reset, and after every
``cfg_load``, the link stays in CGS until both lanes have been released, whatever the receiver
does with SYNC~. When a lane loses EMB lock during ILAS or DATA, the link returns to CGS before the
lane's zero octets can reach the east pins, and it starts ILAS again by itself once both lanes are
released and ``sync_n`` is 1. A receiver that has lost synchronization holds SYNC~ low and so
keeps the link in CGS as usual.

The partition's offset fault applies the rule of OFFSET_FAULT (see Write phase) to the R and E at
its own pins. For each lane it notes, at every block written at EMB position 0, the slack
(R - 1 - PHASE) mod 32E, which it takes from the release pointer rather than from a phase. A
lane's slack is valid from its first block 0 after it gains EMB lock until it loses EMB lock or
a ``cfg_load`` arrives. A lane's slack becomes invalid at the edge at which its ``lane_valid``
clears, and the fault clears one cycle later, so the link is not ready in between. With both slacks valid, the fault is decided in the cycle in which the
lane's ``sts_emb_start`` pulses (t+3 for a block 0 on the west pins in t), and it is 0 while
either slack is not valid. A lane is released no earlier than 32E cycles after it gains EMB lock,
so a bad R holds the link in CGS before any of its octets can leave as user data. This holds for
a committed R and for the reset set's R = 16 after a link reset alike. For example, a link reset
in mid-traffic with the lanes at phases 13 and 17 (E = 1) gives an offset fault at R = 16, whose
safe range is 18 to 31 and 0 to 12. Commits after a link reset wait for SYSREF (see Commit), so
the link stays in CGS until a SYSREF event moves the grid, with ``cfg_load``, and the lanes are
timed again on the new grid. In normal operation a committed R that faults holds the link in CGS
until a commit moves R into the safe range.

The move from CGS to ILAS at a multiframe start is step d. of "JESD204B: How to bring up your
link", and the ILAS below follows its step e. After reset the link is in CGS. When the link is not
ready in cycle z during ILAS or DATA, ``sts_tx_state`` shows CGS from z+4 and the east pins carry
/K/ from z+7. A lane whose ``lane_valid`` clears in cycle a (the first masked read) thus gives /K/
from a+6, while the first zero octets of that read would reach the east pins in a+9. A
``cfg_load`` pulse in cycle x does the same from x+4 and x+7, and it also clears the record that
``sync_n`` has been 0. The words on the east pins in x + 2 to x + 6 are valid code groups at the
running disparity, and their content is not specified. The pulse drops the ``lmfc_start`` pulses
of the five cycles before it, while a pulse in its own cycle counts.

In ILAS, octet position u (0 to K·F - 1) of each multiframe on each lane is /R/ (K28.0) at u = 0
and /A/ (K28.3) at u = K·F - 1. In the second multiframe u = 1 is /Q/ (K28.4) and u = 2 to 15
carry configuration octets 0 to 13. Every other ILAS octet is the data octet u mod 256. The rule
20 <= K·F keeps the configuration octets clear of the closing /A/.

.. list-table::
   :header-rows: 1

   * - Octet
     - Content (bit 7 first)
   * - 0
     - DID
   * - 1
     - {4'b0, BID}
   * - 2
     - {3'b0, LID}, where LID is the lane number 0 to 3 within the link
   * - 3
     - {SCR, 2'b0, L - 1}, with L - 1 = 3 in 5 bits
   * - 4
     - F - 1
   * - 5
     - {3'b0, K - 1}
   * - 6
     - M - 1
   * - 7
     - {CS, 1'b0, N - 1}
   * - 8
     - {3'b001, N' - 1}
   * - 9
     - {3'b001, S - 1}
   * - 10
     - {HD, 7'b0}
   * - 11, 12
     - 0
   * - 13
     - FCHK, the sum modulo 256 of the field values DID, BID, LID, SCR, L - 1, F - 1, K - 1,
       M - 1, CS, N - 1, SUBCLASSV (1), N' - 1, JESDV (1), S - 1 and HD, each taken as a number
       (ADJCNT, ADJDIR, PHADJ and CF are 0)

Scrambling and character replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``cfg_scr`` set, DATA octets are scrambled per lane with the self-synchronous polynomial
1 + x^14 + x^15, octet MSB first, s[n] = d[n] ^ s[n-14] ^ s[n-15]. The 15-bit history is cleared
to 0 in CGS and ILAS, so the first user data octet is scrambled from a zero history.

Character replacement applies in DATA only, to the octet after scrambling:

* With scrambling on, a frame's last octet equal to 0xFC becomes /F/ (K28.7) unless it is the last
  octet of a multiframe, and a multiframe's last octet equal to 0x7C becomes /A/ (K28.3). The
  octet keeps its value, because 0xFC and 0x7C are the octets of K28.7 and K28.3, and only its K
  flag is set.
* With scrambling off, a frame's last octet equal to the previous frame's last octet (the data
  value, before any replacement) becomes /A/ when it is the last octet of a multiframe. At the end
  of any other frame it becomes /F/, unless the previous frame's last octet was itself sent as /F/
  or /A/, in which case it is sent as data. The previous frame's last octet and whether it was
  replaced are carried from word to word and forgotten outside DATA, so the first frame of DATA
  is never replaced. With a constant payload, for example, the ends of frames within a
  multiframe alternate between /F/ and the data octet, and every multiframe ends in /A/.

A receiver restores /F/ as 0xFC and /A/ as 0x7C and then descrambles when scrambling is on, and
restores either as the previous frame's last octet when it is off.


LEMC, LMFC and SYSREF
---------------------

``sysref_capture`` samples the ``sysref`` pin every cycle. A SYSREF event is a 0-to-1 change
between two consecutive samples, and its cycle t_s is the cycle in which the pin is 1 after a
cycle at 0. The samples are 0 in reset, so a pin that is high in r0 is an event with t_s = r0.

A new grid or a new parameter set starts with a load in cycle A of the link's LEMC and LMFC
generator. The new LEMC boundaries are c_L = A + 4 + n·32E (``lemc_start`` high at the partition
pins in those cycles) and the ``lmfc_start`` pulses come in c_L + R + m·K·F/4. ``cfg_load`` is
high at the partition pins in A + 1 = c_L - 3, and from that cycle the ``cfg_*`` inputs carry the
new set and ``lemc_start`` and ``lmfc_start`` follow the new grid. For a SYSREF event at t_s the
load cycle is A = t_s + 2, so ``cfg_load`` is high in t_s + 3 and c_L = t_s + 6. The running grid
has a load cycle four cycles before each of its boundaries, which is where a commit that keeps
the grid applies.

An event that aligns a link whose grid already has a boundary at t_s + 6 gives no ``cfg_load``
and changes nothing, but it still counts as aligning: it disarms the link and sets
``SNAP_STATUS`` bit 8. An event that moves the grid, or at which a commit is applied, gives the
``cfg_load`` pulse and so re-initializes the link.

In continuous mode (``ONESHOT`` = 0) every event aligns every link, and the SYSREF period must be
a multiple of every link's LEMC period. In one-shot mode, which is the reset value, an event
aligns only the links that are armed. Every link is armed by a link reset and by a write of
``ARM``, and an ``ARM`` written while the link domain is in reset takes effect once it is ready. A
commit that changes E, F or K, and any commit while the link is not yet aligned, keeps its link
armed from the moment its staged set is ready until it is applied. Aligning disarms a link. An
event is decided in cycle t_s + 1 with the mode and the armed state that the link domain holds in
that cycle. An ARM that arrives in that cycle arms the link for the next event.

After a link reset the grid free-runs on the reset set, with ``lemc_start`` high in
r0 + 6 + 32n and ``lmfc_start`` in r0 + 22 + 32m, where r0 is the first cycle in which the
partition's ``link_rst_n`` is high. No ``cfg_load`` is given after a reset. The first SYSREF event
always aligns, because every link is armed after a link reset. ``SNAP_STATUS`` bit 8 tells whether
the LEMC has been aligned by SYSREF at least once. Until it has, the link carries data on the
free-running grid, whose latency is not deterministic, and commits wait for an event (see
Commit).

With the pin timing above, the first octet of an output EMB is on the east pins in cycle t_s + 6 +
R + 12 (modulo 32E), whatever the lane skew. The deskew buffer plays the part of a receiver's
elastic buffers released at a fixed clock edge ("JESD204B: How to bring up your link", steps g. and
h.), with the LEMC in place of the LMFC.


SYNC~
-----

``sync_ctrl`` registers each ``sync_n`` pin once, without a synchronizer, because the pin is a
timed input. For a link with frame size F let T = ceil((5F + 9) / 4) cycles (8 cycles for
F = 4). F is taken from the active set, and T follows a new active set one cycle after it changes.
A low under way is judged against the T of each cycle, so it becomes a request in the first cycle
in which its length reaches that cycle's T.

The partition's ``sync_n`` is 0 in cycle x exactly when the pin was low in every cycle from
x - T - 1 to x - 2. For a low level at the pin from cycle a to cycle b - 1:

* When b - a >= T, it is a resynchronization request. The partition's ``sync_n`` falls in
  a + T + 1 and rises in b + 2, and ``CNT_RESYNC`` counts 1 when it falls.
* When b - a is 1 to T - 1, it is an error report. ``CNT_SYNCERR`` counts 1 after the pin returns
  high, and the partition's ``sync_n`` stays 1.

These rules hold in every state. An error report does not disturb ILAS or DATA, while a request
returns the link to CGS. A 204B receiver pulls SYNC~ low to request code group synchronization
and raises it after it has decoded at least four /K/ ("JESD204B: How to bring up your link",
steps a. to c.). It must hold SYNC~ low for at least T cycles, or the bridge takes the pulse for an
error report.


Registers
---------

The APB3 slave decodes 12-bit byte addresses, word aligned. Every transfer is decoded in its setup
phase and answered from registers in the access phase. Every access completes with zero wait
states, except a SNAPSHOT write with bit 0 set, which stalls. The per-link registers of link k
start at B = 0x100·(k+1), so link 0 is at 0x100 and link 3 at 0x400.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x4A42_5201
   * - 0x004
     - SYSREF_CTRL
     - RW
     - 0x0000_0001
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0001 until the link domain is seen ready
   * - B + 0x00
     - PARAM0
     - RW, shadow
     - 0x0000_1F03
   * - B + 0x04
     - PARAM1
     - RW, shadow
     - 0x000F_0F07
   * - B + 0x08
     - PARAM2
     - RW, shadow
     - 0x0000_0000
   * - B + 0x0C
     - RELEASE
     - RW, shadow
     - 0x0000_0010
   * - B + 0x10
     - COMMIT
     - write requests, read returns status
     - 0x0000_0000
   * - B + 0x14
     - SNAPSHOT
     - W
     - 0x0000_0000
   * - B + 0x20
     - SNAP_STATUS
     - RO, link bank
     - copy of cycle r0 + 16
   * - B + 0x24 to B + 0x30
     - SNAP_PARAM0, SNAP_PARAM1, SNAP_PARAM2, SNAP_RELEASE
     - RO, link bank
     - the reset set, as PARAM0 to RELEASE
   * - B + 0x34
     - SNAP_PHASE
     - RO, link bank
     - copy of cycle r0 + 16
   * - B + 0x40, B + 0x44
     - CNT_HDR0, CNT_HDR1
     - RO, link bank
     - copy of cycle r0 + 16
   * - B + 0x48, B + 0x4C
     - CNT_CRC0, CNT_CRC1
     - RO, link bank
     - copy of cycle r0 + 16
   * - B + 0x50, B + 0x54
     - CNT_EMB0, CNT_EMB1
     - RO, link bank
     - copy of cycle r0 + 16
   * - B + 0x58
     - CNT_SYNCERR
     - RO, link bank
     - copy of cycle r0 + 16
   * - B + 0x5C
     - CNT_RESYNC
     - RO, link bank
     - copy of cycle r0 + 16

The reset values of the shadows give the reset parameter set: F = 4, K = 32, E = 1, SCR = 0,
M = 8, N = 16, N' = 16, S = 1, DID = 0, BID = 0, CS = 0, HD = 0 and R = 16. The link bank has no
reset of its own, and its values after a link reset are given under Link bank below.

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - SYSREF_CTRL
     - 0
     - ONESHOT
     - 1 for one-shot mode, 0 for continuous mode.
   * - SYSREF_CTRL
     - 1
     - ARM
     - Writing 1 arms every link for one event. Reads 0. Every write to SYSREF_CTRL also writes
       ONESHOT. ONESHOT takes the written value at the edge that ends the setup phase, and the
       ARM request leaves at the edge that completes the write. While the handshake of an
       earlier ARM is under way, it leaves instead when that handshake ends, 6 to 10
       ``apb_clk`` cycles after the earlier request left, with the link domain ready and at the
       rated clocks. Each reaches the link domain 2 or 3 ``link_clk`` edges later.
   * - STATUS
     - 0
     - LINK_IN_RESET
     - The link domain is in reset, as seen in ``apb_clk``.
   * - STATUS
     - 7:4
     - COMMIT_PENDING
     - Bit 4 + k is link k's PENDING.
   * - PARAM0
     - 4:0, 12:8, 18:16, 24
     - F-1, K-1, E-1, SCR
     -
   * - PARAM1
     - 7:0, 12:8, 20:16, 28:24
     - M-1, N-1, N'-1, S-1
     -
   * - PARAM2
     - 7:0, 11:8, 17:16, 20
     - DID, BID, CS, HD
     -
   * - RELEASE
     - 7:0
     - R
     - Release offset in cycles.
   * - COMMIT
     - 0
     - PENDING (read), request (write)
     - Writing 1 requests a commit of the shadow set. Reads 1 while a commit is pending.
   * - COMMIT
     - 1
     - DROPPED
     - 1 when the last commit was cancelled by a link reset. A COMMIT write with bit 0 set clears
       it, whether the commit is accepted or refused. A link reset that ends a pending commit in
       the same cycle as such a write leaves it set. An APB reset clears it.
   * - SNAPSHOT
     - 0
     - CAPTURE
     - Writing 1 copies status, active set and counters into the link bank. Reads 0.
   * - SNAPSHOT
     - 1
     - CLEAR
     - Writing 1 together with CAPTURE also clears the counters.
   * - SNAP_STATUS
     - 1:0, 3:2
     - header lock, EMB lock
     - Per lane, lane 0 in the lower bit.
   * - SNAP_STATUS
     - 5:4
     - tx state
     - 0 CGS, 1 ILAS, 2 DATA.
   * - SNAP_STATUS
     - 7:6
     - lane valid
     - Per lane.
   * - SNAP_STATUS
     - 8
     - aligned
     - The LEMC has been aligned by SYSREF at least once since the link reset.
   * - SNAP_STATUS
     - 10:9
     - block lock
     - Per lane, lane 0 in bit 9.
   * - SNAP_PHASE
     - 7:0, 15:8
     - PHASE0, PHASE1
     - Write phase of lane 0 and lane 1, in cycles after the LEMC boundary (see Write phase).
   * - SNAP_PHASE
     - 17:16
     - VALID
     - Per lane, lane 0 in bit 16. The phase has been measured since the lane last gained EMB lock.
   * - SNAP_PHASE
     - 24
     - OFFSET_FAULT
     - Both phases are valid and the active R reads the lanes from different EMBs or outside the
       read window.
   * - SNAP_PARAM0 to SNAP_RELEASE
     - as PARAM0 to RELEASE
     -
     - The active set.
   * - CNT_*
     - 15:0
     - count
     - Saturates at 0xFFFF. CNT_HDR, CNT_CRC and CNT_EMB count ``sts_hdr_error``,
       ``sts_crc_error`` and ``sts_emb_error`` of lane 0 or 1. CNT_SYNCERR counts SYNC~ error
       reports and CNT_RESYNC resynchronization requests.

Unused bits of the RW registers are not stored and read 0. A read of an unmapped address returns 0
with ``apb_pslverr``, a write to one is ignored with ``apb_pslverr``, and a write to an RO register
is ignored with ``apb_pslverr``. A read of SNAPSHOT returns 0 without ``apb_pslverr``. A write to
SNAPSHOT or COMMIT with bit 0 at 0 does nothing and completes without ``apb_pslverr``.

Link bank
~~~~~~~~~

Registers marked "link bank" read a snapshot bank that the link domain holds and changes only at
a snapshot, so they read consistent values without synchronization. While the link domain is in
reset, as the APB side sees it (see Resets), they read 0 with ``apb_pslverr``.

The banks have no reset. After a link reset each bank is loaded once, in cycle r0 + 16, with the
status, the active set (then the reset set) and the counters of that cycle. The counters run from
r0, so the first bank may already hold counts, for example a SYNC~ request from a pin held low
since the reset.

A SNAPSHOT write with CAPTURE holds ``apb_pready`` low for 5 to 7 ``apb_clk`` cycles, depending
on the phase of the two clocks, until the link domain has copied status, active set and counters
into the bank. The request is raised at the edge that ends the first cycle of the access phase.
The link domain sees the request through a two-stage synchronizer and makes the
copy at the end of the third cycle after the one in which it first sees it. With CLEAR, the
counters are cleared at the same edge. The status inputs are registered once in the top, so a
copy made at the end of cycle X holds the partition's ``sts_*`` of cycle X - 1 and counts the error
pulses up to cycle X - 2. A pulse in cycle X - 1 counts after the copy, into the cleared counter
when CLEAR is set. ``SNAP_STATUS`` bit 8 is that of cycle X - 1. SNAP_PHASE holds the phases and
VALID measured from ``sts_emb_start`` and ``sts_emb_lock`` up to cycle X - 2, and its OFFSET_FAULT
is that of these phases and VALID with the active R and E of cycle X, which the same copy holds
in SNAP_PARAM0 and SNAP_RELEASE. CNT_RESYNC counts a request as a pulse of the cycle in which the
partition's ``sync_n`` falls (a + T + 1), and CNT_SYNCERR counts an error report as a pulse of
cycle b + 2. If the link domain is in reset when the write starts, the write completes at
once with ``apb_pslverr``, and if it enters reset while the write waits, the write completes with
``apb_pslverr`` as soon as the APB side sees the reset.

Write phase
~~~~~~~~~~~

For each lane the top measures PHASE = (t_0 - c_L) mod 32E, where t_0 is the cycle in which the
word holding the last bit of the lane's block at EMB position 0 is on the partition's west pins,
and c_L is an LEMC boundary of the running grid. It takes the phase from the lane's
``sts_emb_start`` pulse, which comes in t_0 + 3, with the E of the active set. VALID clears while
the lane's ``sts_emb_lock`` is 0 and sets at the first pulse after it rises.

OFFSET_FAULT is computed from the two phases and the active R and E. Let the early lane e be lane
0 when s = (PHASE1 - PHASE0) mod 32E is at most 16E, and lane 1 otherwise, in which case s becomes
32E - s. The slack of the early lane, a = (R - 1 - PHASE_e) mod 32E, counts the cycles by which
its read of position 0 follows the earliest read that finds the block written. The offset is
good exactly when s <= a <= 32E - 2. The safe offsets are therefore R = PHASE_e + 1 + s to
PHASE_e + 32E - 1, modulo 32E, which is 32E - 1 - s values. With both phases valid and R outside
that range, OFFSET_FAULT is 1. The partition applies the same rule and holds the link in CGS
while it stands (see Link states).

The phases are known only modulo 32E, so the bit assumes that the lanes arrive less than 16E
cycles apart. With a larger skew it takes the later lane for the earlier one, and it can then flag
a good offset and pass a bad one. At E = 1 the limit is 16 cycles, or 120 ns. The partition's
offset fault follows the same rule (see Link states), so the lanes of a link must arrive within
16E cycles of each other to carry user data.

For example, with E = 1, lane 0 at phase 10 and lane 1 at phase 14, s = 4 and the safe offsets
are 15 to 31 and 0 to 9. At R = 13 lane 0 would be read from the current EMB and lane 1 from the
previous one, at R = 14 lane 1's read would meet its write and at R = 10 lane 0's would, so
OFFSET_FAULT is 1 at all three.

Commit
~~~~~~

A parameter set is held in the shadow registers (``apb_clk``) and copied into the active set
(``link_clk``) by a commit. A COMMIT write with bit 0 set is refused with ``apb_pslverr`` and
starts no commit when the link domain is in reset, when the shadow set is not supported (see the
specification, section Parameter sets) or when a commit of that link is already pending.
Otherwise PENDING becomes 1. The support check is registered from the shadows and is up to date
in the setup phase of any transfer that follows a shadow write.

The request reaches the link domain through a two-stage synchronizer, 2 or 3 ``link_clk`` edges
after the edge at which the COMMIT transfer completes. The link domain copies the shadow set into
a staged set in the cycle in which it first sees the request, and the staged set is ready 12
cycles later, once the LMFC reload value has been computed. A ready commit that keeps E, F and K
applies in the next load cycle, either the running grid's load cycle four cycles before its next
LEMC boundary or the load cycle of an aligning SYSREF event, whichever comes first. A commit that
changes E, F or K applies only in the load cycle of an aligning SYSREF event that finds it ready,
because only SYSREF puts a new LEMC or LMFC period on the converter's grid. Until the link's LEMC
has been aligned by SYSREF after a link reset (``SNAP_STATUS`` bit 8), every commit is treated as
one that changes E, F or K, because the free-running grid has no fixed phase to the converter. In either case it
applies only if the link domain still sees the request in the load cycle.

Applying means that the active set takes the staged values at the end of the load cycle A,
``cfg_load`` pulses in A + 1 = c_L - 3, where c_L is the first LEMC boundary of the new set, and
LEMC and LMFC use the new set from then on. The transmitters restart with CGS and ILAS, and the
release pointer restarts from the new LEMC. PENDING clears 3 to 4 ``apb_clk`` cycles after the
apply.

While a commit is pending, a write to that link's PARAM0, PARAM1, PARAM2 or RELEASE completes with
``apb_pslverr`` and changes nothing, so the link domain never copies a changing shadow.


Resets
------

Each reset port is asserted asynchronously and released through a two-stage ``reset_sync`` in its
own domain. In shift mode (``scan_mode`` = 1) the synchronizers pass the raw reset through.

Link reset alone
~~~~~~~~~~~~~~~~

Let r0 be the first cycle in which the synchronized link reset is high. It starts at the second
rising edge of ``link_clk`` after ``link_rst_n`` rises, and it is also the first cycle in which
the partitions' ``link_rst_n`` is high.

While the link domain is in reset, every ``txb`` output is 0 and the ``rxc`` inputs are ignored.
The reset clears the partitions, the top's LEMC and LMFC generators, ``sync_ctrl``, the counters
and the link side of the commit, and the active sets take the reset set. It arms one-shot SYSREF
capture for every link. The snapshot banks have no reset and are loaded once in r0 + 16, as given
under Link bank.

The APB side sees the link domain in reset from 2 or 3 ``apb_clk`` edges after ``link_rst_n``
falls until 2 or 3 ``apb_clk`` edges after cycle r0 + 32, because the link domain keeps its ready
flag low for 32 cycles after every release, however short the reset was. STATUS bit 0 reads 1 in
that time. Link bank reads return 0 with ``apb_pslverr``, COMMIT and SNAPSHOT writes with bit 0 set
are refused with ``apb_pslverr``, a pending commit is cancelled (PENDING clears and DROPPED becomes
1), and a waiting SNAPSHOT write completes with ``apb_pslverr``. PENDING clears and DROPPED becomes
1 one ``apb_clk`` edge after STATUS bit 0 rises, so one read of STATUS may show bit 0 with PENDING
still set. Reads whose setup phase ends at
one of the first two ``apb_clk`` edges after ``link_rst_n`` falls (three, if the synchronizer
resolves late) still return the old bank contents without an error.

The APB domain keeps running. The shadows and SYSREF_CTRL keep their values, so after a link
reset the active set and the shadow set may differ until the next commit. Shadow writes and
SYSREF_CTRL accesses complete normally, and an ``ARM`` written while the link domain is in reset is
delivered once it is ready.

After the release, the word on the west pins in r0 is the first one captured, and the lanes
start their search for the block boundary from it, with s = 0. The east pins are 0 in r0 and r0 + 1 and carry /K/ from r0 + 2.
The LEMC grid free-runs as given in `LEMC, LMFC and SYSREF`_ until the first SYSREF event. On
that grid the link leaves CGS only if the reset set's R = 16 gives no offset fault with the lanes'
phases (see Link states).

APB reset alone
~~~~~~~~~~~~~~~

While the APB domain is in reset (raw or synchronized reset asserted), ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0, so no transfer completes. The shadows and SYSREF_CTRL
return to their reset values and DROPPED to 0. ONESHOT returns to 1, so SYSREF capture is in
one-shot mode once the link domain sees it through its synchronizer, and which links are armed
does not change. An APB reset cancels an ARM whose request the link domain has not yet sampled,
which is up to one ``link_clk`` cycle after the request leaves (see SYSREF_CTRL under Fields).

A pending commit is cancelled unless the link domain applies it first. The link domain sees the
request through a two-stage synchronizer, so a commit whose load cycle is A still applies when the
APB reset asserts after the ``link_clk`` edge that starts cycle A - 1. A waiting SNAPSHOT write is
abandoned. The link domain still makes the copy, and the clear if one was requested, when it has
seen the request for the full three cycles before the drop of the request reaches it. Otherwise
it makes neither.

The link domain keeps running with its active set. Traffic, LEMC, LMFC, SYNC~ handling and the
counters are not disturbed. A transfer whose setup phase falls in the first ``apb_clk`` cycle
after the synchronized release completes with zero wait states. The APB side sees the link domain
ready from the second ``apb_clk`` edge after the synchronized release, so a transfer set up in the
first cycle reads STATUS bit 0 as 1 and has COMMIT, SNAPSHOT and bank reads refused with
``apb_pslverr``.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states
that their order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter clear (SNAPSHOT with CLEAR) at the end of cycle X and an error pulse for that
       counter on ``sts_*`` in cycle X - 1
     - The bank holds the count before the clear. The pulse counts into the cleared counter,
       which reads 1 at the next snapshot.
   * - Event for a counter at 0xFFFF
     - The counter stays at 0xFFFF.
   * - Shadow write while that link's commit is pending
     - Completes with ``apb_pslverr`` and changes nothing. Shadow writes to other links are not
       affected.
   * - COMMIT write while that link's commit is pending
     - Refused with ``apb_pslverr``. The pending commit is not affected.
   * - SNAPSHOT while a commit is pending
     - Both proceed. The bank holds the active set in force in the link cycle of the copy, old or
       new, so the order is free.
   * - Commit applied in the same link cycle as a snapshot copy
     - The copy takes the old active set, because both happen at the edge that ends the load
       cycle.
   * - SYNC~ request during ILAS
     - The east pins carry /K/ from seven cycles after the partition's ``sync_n`` goes to 0, and
       ``CNT_RESYNC`` counts 1.
   * - SYNC~ error report during ILAS or DATA
     - The link is not disturbed. ``CNT_SYNCERR`` counts 1.
   * - SYNC~ request during CGS
     - The link stays in CGS and records that ``sync_n`` has been 0.
   * - SYSREF event while a commit that changes E, F or K is pending
     - If the staged set is ready in the event's load cycle t_s + 2, the event defines the
       boundary at which the commit applies. If not, the event aligns the link as usual, if the
       link is armed, and the commit waits for the next event. The set is ready 12 cycles after
       the link domain first sees the request, which is 2 or 3 ``link_clk`` edges after the COMMIT
       transfer completes.
   * - SYSREF event that realigns the grid while a commit that keeps E, F and K is pending
     - The commit applies in the first load cycle that finds it ready, of the old grid or of the
       event. When it applies in the event's load cycle, the link gets one ``cfg_load`` pulse for
       both.
   * - SYSREF event on the running grid (t_s + 6 is already a boundary)
     - The grid does not change and no ``cfg_load`` is given, unless a ready commit applies in the
       event's load cycle. The event still disarms the link and sets ``SNAP_STATUS`` bit 8.
   * - SYSREF event in one-shot mode with the link not armed
     - Ignored.
   * - ARM write and a SYSREF event close together
     - The event aligns if ARM reached the link domain before the event was captured, otherwise
       the next event aligns. The order is free within the synchronizer delay. An ARM written
       while the link domain is in reset is delivered once it is ready.
   * - APB read of a link bank register while the link domain is in reset
     - Returns 0 with ``apb_pslverr``. A read whose setup phase ends at one of the first two
       ``apb_clk`` edges after ``link_rst_n`` falls (three if the synchronizer resolves late)
       still returns the old bank value without an error.
   * - COMMIT or SNAPSHOT write while the link domain is in reset
     - Refused with ``apb_pslverr``.
   * - Shadow write or SYSREF_CTRL access while the link domain is in reset
     - Completes normally.
   * - APB reset during a pending commit
     - The commit is cancelled unless the link domain applies it first. It still applies when the
       reset asserts after the ``link_clk`` edge that starts cycle A - 1 of its load cycle A.
       Software learns the outcome from SNAP_PARAM0 to SNAP_RELEASE after the next snapshot.
   * - APB reset during a waiting SNAPSHOT write
     - The transfer is abandoned. The link domain makes the copy, and the clear if requested, only
       when it has seen the request for the full three cycles before the drop reaches it.
   * - Link reset during a pending commit
     - The commit is cancelled, PENDING clears and DROPPED becomes 1.
   * - Link reset during a waiting SNAPSHOT write
     - The write completes with ``apb_pslverr``. The bank keeps its contents until it is loaded
       in r0 + 16.
   * - DROPPED set by a link reset in the same cycle as a COMMIT write clears it
     - DROPPED is 1.
   * - Link reset and APB reset together
     - Each domain behaves as when reset alone. The shadows and the active sets both return to the
       reset set and DROPPED ends at 0.
   * - ``cfg_load`` during ILAS or DATA
     - The link returns to CGS, the lanes drop EMB lock and ``lane_valid`` clears. The lanes are
       released again at the second wrap of the read pointer at the earliest.
   * - A lane loses EMB lock while its data is being released
     - ``lane_valid`` clears and the lane delivers zeros from the next address cycle, and the link
       returns to CGS before they reach the east pins. The lane becomes valid again at a wrap that
       ends a whole read period of unbroken EMB lock, and ILAS follows at the next multiframe
       start at which the link is ready.
   * - Commit that keeps E, F and K before the first SYSREF event after a link reset
     - It waits for an aligning event and applies in its load cycle, as a commit that changes E,
       F or K does. If it is not ready then, it applies as a commit after alignment does, in the
       next load cycle that finds it ready.
   * - SRAM write of a block and read of the same address on one edge (read in cycle
       t + 32E + 2)
     - Not defined by the macro. The release offset must keep every read within the window of
       `Lane masking`_. An offset that reads a lane's position 0 on its write edge is an offset
       fault, so the link stays in CGS and the data read is never sent as user data.
   * - The four links
     - Commits, snapshots, SYNC~ and lane errors of one link never affect another link. SYSREF
       events and ARM are common to all links.
