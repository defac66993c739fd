Integration notes
=================

``coiba_jbr`` is delivered as one hard macro of 3,066.72 x 2,373.84 um. The 204C PHYs abut its
west edge and the 204B PHYs its east edge, and everything else (clocks, resets, SYSREF, SYNC~,
APB and scan) enters on the north edge. Inside, the partition ``jbr_link`` is hardened once and
placed four times as ``u_link0`` (north) to ``u_link3`` (south), under a strip that holds the
top's own logic. Link k uses 204C lanes 2k and 2k+1 and 204B lanes 4k to 4k+3. The ports,
framing and registers are specified in *Interface*, and the floorplan, clocking and budgets
between the levels in *Specification*.

**Release 1.4.** Both levels, their views and the sign-off runs were built by ``make signoff``
from a clean checkout (run r42), and the hand-off folder by ``make handoff`` in the same
checkout. The partition passes the sign-off command, also at the release bars. The top passes
every check of the command but one: its west and east ports have no port buffer in the top, so it
ends SIGNOFF OPEN, and SIGNOFF FAIL at the release bars. The trunk rule, which the project's own
report checks, misses at both levels. Since release 1.4 the strip's delay chains are laid against
their loads, which took the top's count from 800 and 56 nets (release 1.3) to 300 and 43. The kit's antenna deck made strict (only a diode protects a gate), the project's ``make
antenna-strict``, finds no gate at either level: the partition has a diode beside each SRAM pin of
its long SRAM input nets (release 1.0: two gates inside the south SRAMs, 219.6 and 228.8, run
r28), and the top's ECO stage ends with a diode beside each gate above nine tenths of the flow's
cumulative limit (release 1.1: one gate of the strip at 201.4, run r30).
The current RTL differs from the frozen RTL of commit eb5b203 in the lane's write side
and in the offset fault of the link sequencer, and since release 1.4 in five mends at the ports
(block lock, character replacement, FCHK, the snapshot's OFFSET_FAULT and a second ARM, commit
91a543f). These leave the pins, the budgets and the register map as they were. The hand-off
folder and the figures in these notes are release 1.4's, on the RTL before 91a543f. On the new
RTL both levels have been laid out and signed off again by one ``make signoff`` from a clean
checkout (run r46: the partition SIGNOFF PASS, the top SIGNOFF OPEN on its pending port buffers
only; the trunk rule misses at 15 partition nets and 211 and 27 top nets, none at the default
width); the figures in these notes were not brought to that run. The
figures come from the runs named beside them, and every miss stands in ``signoff/pending`` (see
`Measured figures`_).


Outline and pins
----------------

The die's lower left corner is the origin. The partitions are identical bands of 3,046.56 x
506.52 um in R0, with 10.08 um margins on the west and east, 11.34 um on the south and north,
and channels of 18.90 um between the bands.

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
   * - Top strip
     - 2,094.12 to 2,362.50
   * - ``u_link0``
     - 1,587.60 to 2,094.12
   * - ``u_link1``
     - 1,062.18 to 1,568.70
   * - ``u_link2``
     - 536.76 to 1,043.28
   * - ``u_link3``
     - 11.34 to 517.86

Every partition spans x = 10.08 to 3,056.64 um. The clock corridor, which carries the
``link_clk`` spine down through all four bands, is the column x = 1,675.08 to 1,685.08 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - West
     - ``rxc_l0_block`` to ``rxc_l7_block``
     - 528
     - Metal3
     - Link k's 132 pins are 1.26 um apart between y0 + 153.30 and y0 + 318.36 um, where y0 is
       the lower edge of its band. Lane 2k lies above lane 2k+1, bit 65 at the top of each lane.
   * - East
     - ``txb_l0_data`` to ``txb_l15_data``
     - 640
     - Metal3
     - Link k's 160 pins are 2.94 um apart between y0 + 19.74 and y0 + 487.20 um. Lane 4k lies
       at the top, bit 39 at the top of each lane.
   * - North
     - clocks, resets, ``sysref``, ``sync_n[3:0]``, APB, scan
     - 172
     - Metal2
     - ``link_clk`` at x = 1,680.00 um, over the corridor. APB with ``apb_clk`` and
       ``apb_rst_n`` between x = 350 and 1,540 um, ``link_rst_n`` at 1,580 um, and ``sysref`` and
       ``sync_n`` between 1,720 and 2,080 um. The partitions' scan pins, ``scan_en`` and
       ``scan_mode`` sit over the partition pins that they feed, and the top's own chain k over
       the k-th eighth of the strip.

Each west or east pin lies at exactly the height of the partition pin on its net, 10.08 um
inside, and the net crosses the margin straight on Metal3 without a buffer. The partition
captures each west pin in its W0 register and drives each east pin from its R8 register, with
only the flow's port buffers and hold delay cells in between, so a PHY that abuts the block sees
one register per pin behind a short wire.

At the west edge the PHY delivers one 66-bit word per lane per cycle and need not align it to
the 64b/66b blocks, because each lane finds the block boundary itself. Bit 65 of a word is the
first bit on the serial line. At the east edge each lane carries four 8b/10b code groups per
cycle, and bit 39 is the first bit on the line. The framing on both sides is given in
*Interface*, sections 204C input lanes and 204B output lanes.

Every layer up to TopMetal1 belongs to the block. TopMetal2 carries only the supply straps
(see `Power`_).


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``link_clk``
     - 7.5 ns (133.33 MHz)
     - 40 ns
     - Whole data path, both PHY interfaces, SYSREF, SYNC~, LEMC and LMFC, counters
   * - ``apb_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - APB slave and the shadow parameter sets

The two clocks are asynchronous, and every crossing between them goes through a synchronizer or
a held word qualified by one, inside the block. The chip need not relate their phases. Setup is
timed with 225 ps of uncertainty and hold with 50 ps, at ``slow_1p08V_125C`` with the aging
derate for setup and at both ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` for hold.

``link_clk`` enters over the corridor. A tree in the strip brings it to a root at the head of the
corridor, a spine runs down the corridor on Metal4 at double width, and one tap buffer per band
drives the partition's ``link_clk`` pin. The specification's targets are 5.1 ns of insertion
and 0.7 ns of skew over every register of both levels at the slow corner.

.. list-table::
   :header-rows: 1

   * - ``link_clk``, from the pin
     - Slow
     - Fast
     - Run
   * - Registers of both levels, flat (14,944)
     - 2.542 to 2.885 ns, mean 2.690 ns, skew 0.343 ns
     - 1.055 to 1.312 ns, mean 1.198 ns, skew 0.257 ns
     - clock report on r30
   * - Mean arrival at the top's port registers (sign-off's port skew)
     - ``link_clk`` 2.462 ns, ``apb_clk`` 2.345 ns
     - ``link_clk`` 1.032 ns, ``apb_clk`` 0.940 ns
     - r30
   * - Partition port registers, from the partition's ``link_clk`` pin (sign-off's port skew)
     - mean 1.589 ns, port skew 0.106 ns
     - mean 0.710 ns, port skew 0.064 ns
     - r30

The insertion, at most 2.885 ns at slow, is within 5.1 ns, and the skew meets 0.7 ns at both
corners, since the strip's leaves are balanced to the partitions' insertion at slow and fast
together (r19, r30). On layout r12 the skew at slow was 1.114 ns. The mean that the budgets count from is taken over the top's own registers,
while the registers behind the west and east pins sit in the partitions and are clocked later.
The top's timing reaches them through the partitions' models against that same mean, so the chip
needs only the one mean arrival per corner that the delivered SDC gives (see `Hand-off views`_).
``apb_clk`` stays in the strip.


Port budgets
------------

The budgets below are those of ``constraints/coiba_jbr/func.sdc`` and ``shift.sdc``. Every
delay is set relative to the mean clock arrival at the registers of the port's clock. Inputs are
driven by ``sg13g2_buf_2``, and outputs see 20 fF, or 30 fF on APB.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay min / max (ns)
     - Output delay min / max (ns)
     - The chip must meet
   * - 204C PHYs, west
     - ``rxc_l*_block`` (528)
     - ``link_clk``
     - 0.0 / 2.7
     -
     - Data valid at most 2.7 ns after the mean clock edge, and held until that edge.
   * - 204B PHYs, east
     - ``txb_l*_data`` (640)
     - ``link_clk``
     -
     - 0.0 / 2.7
     - The PHY's setup plus wire at most 2.7 ns, its hold at most 0 ns after the mean edge, and
       at most 20 fF on each pin. The block's data is valid at most 4.8 ns after the mean edge.
   * - SYSREF and SYNC~, from the north pads
     - ``sysref``, ``sync_n[3:0]``
     - ``link_clk``
     - 0.0 / 4.1
     -
     - Pad and route at most 4.1 ns after the mean clock edge, held until it.
   * - APB requests
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - ``apb_clk``
     - 0.0 / 8.0
     -
     - Valid at most 8 ns after the mean ``apb_clk`` edge.
   * - APB responses
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     -
     - 0.0 / 8.0
     - The master's setup plus wire at most 8 ns, at most 30 fF on each pin.
   * - Scan data
     - ``scan_in[39:0]``, ``scan_out[39:0]``
     - the chain's own clock
     - 0.0 / 4.1
     - 0.0 / 4.1
     - Hold only. With ``scan_en`` at 0 a scan input reaches only the flops' scan data pins and
       changes no register, so setup from ``scan_in`` and to ``scan_out`` is a false path in
       ``func``.
   * - Scan control
     - ``scan_en``, ``scan_mode``
     -
     - held at 0
     -
     - Both 0 in ``func``.
   * - Resets
     - ``link_rst_n``, ``apb_rst_n``
     -
     - asynchronous
     -
     - None beyond a clean edge. Each goes only to its reset synchronizer, bounded to 7.5 ns
       inside the block, with no hold relation.

In ``shift`` both clocks run at 40 ns, ``scan_en`` and ``scan_mode`` are held at 1 and both
resets at 1. ``scan_in`` and ``scan_out`` then get a quarter of the period, 10 ns as input and
output delay (minimum 0.0 ns), and every other port keeps its ``func`` delay.

The budgets at the PHYs are counted from the mean clock edge and not from the pin, so the PHY's
parallel clock must be derived from the same ``link_clk`` with its own insertion matched to the
block's mean arrival at each corner. A PHY clock that leads or lags that mean by d ns moves the
available window by d at both ends.


Resets
------

``link_rst_n`` and ``apb_rst_n`` are active low. Each may be asserted at any time, with or
without a running clock, and is released inside the block through a two-stage ``reset_sync`` in
its own domain, so the clock must run for a release to take effect. The partitions get the top's
synchronized link reset. Either reset can be used alone while the other domain runs.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``link_rst_n``
     - Clears the partitions, LEMC and LMFC, SYNC~ handling, the counters and the link side of a
       commit, and loads the reset parameter set. The west pins are ignored, and the east pins
       are 0 until two cycles after the synchronized release and carry /K/ from then on. The
       LEMC free-runs until the first SYSREF event, which always aligns it. The APB side keeps
       running and reports the link domain in reset (STATUS bit 0) until about 32 link cycles
       after the release. Meanwhile it refuses commit and snapshot requests and link bank reads
       with ``apb_pslverr``.
   * - ``apb_rst_n``
     - Holds ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at 0, so no transfer completes,
       and returns the shadow registers and SYSREF_CTRL to their reset values. A pending commit is
       cancelled unless the link domain applies it first. Traffic, LEMC, LMFC, SYNC~ and the
       counters carry on with the active set. A transfer whose setup phase falls in the first
       ``apb_clk`` cycle after the release completes with no wait state.

The cycle-exact outcome of each, and of requests that meet a reset, is given in *Interface*,
sections Resets and Requests that meet. After a link reset the chip must send a SYSREF event to
give the link its deterministic latency.


Registers
---------

The APB3 slave decodes 12-bit byte addresses. The global registers start at 0x000 and link k's
registers at 0x100·(k+1). The map, the fields, the commit and snapshot protocols and the outcome
of every access are given in *Interface*, section Registers. Software writes the parameter set
and the release offset R into the shadow registers and commits them. The commit applies at the
next LEMC boundary, or at a SYSREF event when it changes E, F or K or when the link has not been
aligned since its reset. The lanes' write phases in ``SNAP_PHASE`` then show whether R lies in
their safe range, and while it does not, the link stays in CGS.


Scan
----

The block has 40 scan chains of ``sg13g2_sdfrbpq`` flops. Chains 0 to 7 are the top's own and
chains 8 + 8k to 15 + 8k are those of ``u_linkk``, on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Each partition has 2,894 scan flops in its 8 chains, and the block has 15,272 in its 40
chains (r30). No chain mixes ``link_clk`` and
``apb_clk`` registers, and no chain ends on the first stage of a synchronizer, so no lockup latch
is needed.

To shift, hold ``scan_en`` and ``scan_mode`` at 1 and both resets at 1, and run both clock pins at
25 MHz (40 ns). ``scan_en`` opens every clock gate, and ``scan_mode`` passes the raw resets
through the reset synchronizers. In the RTL ``scan_out`` is tied to 0, and the flow stitches the
chains, so in the layout each ``scan_out`` bit is driven by the last flop of its chain and its
value in ``func`` is not specified.

The SRAMs' BIST ports are held inactive. Memory test is outside this block.


Power
-----

The supply pins are the top's TopMetal2 straps. They run west to east over the core (x = 10.08
to 3,056.64 um) in 40 pairs, each a VSS and a VDD strap of 3.0 um with 3.0 um between them, every
58.38 um from the VSS strap at y = 54.27 um to the VDD strap at y = 2,337.09 um. Nine pairs fall
on each band and channel, with one pair in the middle of every channel. The kit has no layer
above TopMetal2, so the chip's grid must meet the straps on TopMetal2 itself. Inside, TopMetal1
straps join them to the partitions' own TopMetal1 supply pins, and the SRAMs' array supply is
tied to VDD.

The static IR drop limit of 2% per rail (24 mV at 1.2 V) is counted from the TopMetal2 pins. The
specification shares it out between the levels, because their drops add. Each partition may
drop 1.2% (14.4 mV) from its TopMetal1 pins, and the top grid 0.8% (9.6 mV) from its TopMetal2
pins. The whole 2% is therefore taken by the block, and any drop in the chip's grid ahead of the
TopMetal2 pins must be budgeted by the chip on its own. The top's drop was 0.254% in run r30,
with 324.8 mW for the whole block at the typical corner under the bench's workload run. The
partition's is 0.155% at 77.6 mW (run r30).


Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff`` from the final databases.
It runs the flows' final stages first, so in a fresh checkout it builds both levels from the
committed files and the installed tools, which takes hours. In a checkout whose flows have
already run, ``make handoff HANDOFF_FLOWS=`` takes the databases as they are. The folder is made
afresh every time, so it never holds a view of an earlier database. Record h06 built it after
``make signoff`` (runs r33 and r34), from the release 1.2 databases, with all 25 checks
passing.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Contents
   * - ``gds``
     - ``jbr_link.gds``, ``coiba_jbr.gds``
     - The partition with its SRAMs, and the top merged with the four partitions and their SRAMs.
   * - ``lef``
     - ``jbr_link.lef``, ``coiba_jbr.lef``
     - The partition's abstract, which is the file the top is built on, and the top's core
       abstract with signal pins on the west, east and north edges and TopMetal2 supply pins.
   * - ``lib``
     - ``LEVEL_CORNER.lib``
     - Timing models at ``slow``, ``typ`` and ``fast``, each corner written in a session of its
       own. The top's model holds the partitions through their models.
   * - ``verilog``
     - ``LEVEL.v``, ``LEVEL_supply.v``
     - Netlists with scan stitched, without and with supply pins. Antenna diodes are kept, because
       the SPEF routes wires through their pins, and fillers and decaps are left out.
   * - ``spef``
     - ``LEVEL_CORNER.spef``
     - Parasitics at each corner, extracted with the kit's rules and via resistances as sign-off
       extracts, the capacitance scaled by 1.12 at slow and 0.88 at fast. The top's file holds
       the top's own wires only.
   * - ``sdc``
     - ``LEVEL_MODE_CORNER.sdc``
     - Constraints for ``func`` and ``shift`` at each corner, standing alone.
   * - ``grade``
     - ``grade.tcl``, ``grade.sdc``, ``clock_ndr.tcl``, ``grade.log``
     - The automotive grade set-up script and what it generated from the installed kit (derates,
       transition limits and the clock trunk rule).
   * - ``trunk``
     - ``jbr_link_link_clk.txt``, ``coiba_jbr_link_clk.txt``, ``coiba_jbr_apb_clk.txt``
     - The trunk-rule reports of both levels in full.

``MANIFEST.csv`` lists every file with what it is, the command that made it, the database or run
it was made from, the commit, whether the checkout was clean, and its SHA-256. ``CHECKS.txt``
holds the results of the hand-off checks:

* each level's LEF read back against its GDS (outline and pins),
* the partition's abstract compared byte for byte with the one that the top's flow read,
* every Liberty file read by OpenSTA,
* each level's timing models in corner order: every clock-to-output arc faster at ``typ`` than
  at ``slow`` and at ``fast`` than at ``typ``, at the first point of its table (a model written with
  several corners loaded gets the slow delays at fast and would hide hold misses at the top),
* every SDC read on the delivered netlist and SPEF with no unmatched name, giving the same port
  slacks as the project's SDC on the final database,
* the netlists against the layout, by the LVS and equivalence verdicts of the level's sign-off
  run.

The project's own constraints count every port delay from the clock pin of the register nearest
the mean clock arrival. A delivered SDC has no such reference. Its port delays count from the
ideal clock edge at the clock pin and already include the clock arrival at that register at the
file's corner (the late arrival for a maximum delay and the early one for a minimum), so the files
differ from corner to corner and time the ports exactly as the project's SDC does. The header of
each file lists those arrivals and each clock's mean arrival. In ``coiba_jbr_func_slow.sdc`` of
record h05, for example, the ``link_clk`` register's late arrival is 2.6797 ns, so the west
inputs' 2.7 ns becomes an input delay of 5.3797 ns and the east outputs' 2.7 ns an output delay
of 0.0203 ns. To time the block in the chip, read the top's model at each
corner. For a flat analysis, read both netlists, link ``coiba_jbr``, and read the top's SPEF and
the partition's SPEF once for each of ``u_link0`` to ``u_link3``.


Measured figures
----------------

The table gives the figures against the specification's targets, each with the run that made it.
Both levels' figures come from release 1.4: the layouts and the recorded sign-off runs of run r42,
built by ``make signoff`` from a clean checkout. The partition's sign-off figures of r42 are those
of release 1.1 (r30) to the last digit. "Both levels"
means the two timed together from their netlists and parasitics by the project's own scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - ``jbr_link``
     - ``coiba_jbr``
     - Both levels
   * - Setup at slow, aged, 7.5 ns
     - +0.047 ns (r42)
     - +0.364 ns (r42)
     - +0.364 ns (r42)
   * - Hold at slow and fast
     - +0.015 ns at fast (r42)
     - +0.038 ns at fast (r42)
     - +0.038 ns at fast (r42)
   * - Skew 0.7 ns and insertion 5.1 ns through the hierarchy
     - port skew 0.106 ns, mean 1.589 ns at slow, from the partition's pin (r34)
     -
     - 0.331 ns at slow, 0.290 ns at fast, insertion at most 2.831 ns (r42)
   * - Port skew 0.5 ns
     - 0.106 ns (r42)
     - 0.150 ns, the larger of ``link_clk`` and ``apb_clk`` (r42)
     -
   * - Maximum transition 1.0 ns on data, 0.5 ns on clocks, fanout 8
     - met (r42)
     - met; 27 data pins up to 1.254 ns before the ECO stage, none after (r42)
     -
   * - Port buffer on every west and east port
     - met (r42)
     - 1,168 ports without one in the top (r42, pending)
     -
   * - Clock nets above the leaves on Metal4 and Metal5 at twice width and spacing
     - 19 of 122 nets have short runs on Metal2 or Metal3 (r42)
     - 300 of 1,625 ``link_clk`` nets and 43 of 146 ``apb_clk`` nets, 202 of them the tree
       builder's and 122 delay nets of the strip's balance; the spine meets the rule down the
       corridor (r42)
     -
   * - Static IR drop, 1.2% in the partition and 0.8% in the top
     - 0.155% (r42)
     - 0.217% (r42)
     -
   * - Antenna ratio 200 with only a diode protecting a gate (``make antenna-strict``)
     - no marker (r42); release 1.0: 2 gates, 219.6 and 228.8 (r28)
     - no marker (r42); release 1.1: 1 gate at 201.4 in the strip (r30)
     -
   * - Power, bench workload at typical
     - 77.6 mW (r42)
     - 324.7 mW with the partitions (r42)
     -
   * - DRC with the kit's deck, and LVS
     - pass (r42)
     - pass, partitions from their own GDS, SRAMs as the kit's black boxes (r42)
     -
   * - Partition utilization 53% within two points
     - 52.13% (r42)
     -
     -
   * - Outline about 1.3 times as wide as tall, channels at most 30 um
     -
     - 3,066.72 x 2,373.84 um (1.29) (r34), channels 18.90 um (r19, not measured again since)
     -
   * - Scan shift through every chain
     - 8 chains, 2,894 flops, pass (r42)
     - 40 chains, 15,272 flops, pass (r42)
     -
   * - Sign-off command
     - SIGNOFF PASS, 28 checks; PASS at the release bars (r42)
     - SIGNOFF OPEN, 28 checks pass, port buffers open; FAIL at the release bars on that item (r42)
     -

The partition passes every check of the sign-off command, at the recorded and at the release
bars, and its figures are the ``jbr_link`` rows of ``runs/signoff.csv``. The top passes 28 of the
command's checks, setup, hold, slew, DRC, LVS, IR and the levels check among them, and its figures
are the ``coiba_jbr`` rows of ``runs/signoff.csv``. Open there: the west and east ports, which have
no port buffer in the top (the PHYs abut, and each port meets a partition pin with its own port
buffer behind it, so a PHY sees the partition's buffer behind 10 um of Metal3). The trunk rule
misses at both levels, on most of the strip's delay chains in the top. Every open item stands in
``signoff/pending`` with its figure and cause.
