Integration notes
=================

Coiba-JBR is delivered as one hard macro, ``coiba_jbr``, of 3,066.72 x 2,373.84 um, with the 204C PHYs
abutted on its west edge and the 204B PHYs on its east edge. Everything else (clocks, resets,
SYSREF, SYNC~, APB and scan) enters on the north edge. The four partitions inside are hardened
once and placed four times, so the chip sees a single block. Ports, registers and framing are
specified in the `interface document <interface.rst>`__, and the floorplan and clocking in the
`specification <specification.rst>`__.

The design is not signed off. None of the runs behind the figures in these notes has been made
yet, so every figure below is a target or an estimate.


Hand-off views
--------------

Each level is handed off with the views below. The top's views are the ones the chip uses, and
the partition's are kept for the top's own build and for debug.

.. list-table::
   :header-rows: 1

   * - View
     - ``coiba_jbr``
     - ``jbr_link``
   * - GDS
     - full layout with the partitions merged
     - partition layout
   * - LEF
     - abstract with pins on the north, west and east edges, TopMetal2 supply pins
     - abstract with TopMetal1 supply pins, Metal4 left free over the clock corridor, TopMetal1
       not bloated
   * - Liberty
     - timing model at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
     - timing model at the same corners, used by the top
   * - Netlist
     - Verilog, with scan stitched
     - Verilog, with scan stitched
   * - SPEF
     - extracted parasitics of the routed top
     - extracted parasitics of the routed partition
   * - SDC
     - constraints for ``func`` and ``shift``
     - constraints for ``func`` and ``shift``

[to fill from the Makefile: the make target that builds the hand-off views and the folder that
receives them.]


Pins by edge
------------

The die's lower left corner is the origin. The bands lie at y = 1,542.24 to 2,033.64 um
(``u_link0``), 1,031.94 to 1,523.34 (``u_link1``), 521.64 to 1,013.04 (``u_link2``) and 11.34 to
502.74 (``u_link3``), and the top strip at y = 2,033.64 to 2,294.46 um (run r07).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - West
     - ``rxc_l0_block`` to ``rxc_l7_block``
     - 528
     - Link k's 132 pins lie within its band's middle channel, about y0 + 142 to y0 + 338 um,
       where y0 is the band's lower edge. Lane 2k is above lane 2k+1.
   * - East
     - ``txb_l0_data`` to ``txb_l15_data``
     - 640
     - Link k's 160 pins are spread over its band's height, lane 4k at the top.
   * - North
     - ``link_clk``, ``apb_clk``, ``link_rst_n``, ``apb_rst_n``, ``sysref``, ``sync_n[3:0]``,
       APB (47 in, 34 out), ``scan_en``, ``scan_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 172
     - ``link_clk`` above the clock corridor at x of about 1,680 um, the rest over the strip.

[to fill from the top's pin script: pin layers and exact positions.] The west and east pins of the
top line up with the partitions' pins across the 10 um margin, so the PHY wires cross the margin
straight.


Clocks
------

``link_clk`` (133.33 MHz) clocks every data path register, and ``apb_clk`` (50 MHz) clocks only
the APB slave and the shadow parameter sets. The two are asynchronous, and every crossing between
them goes through a synchronizer or a handshake inside the block.

The mean insertion delay from the ``link_clk`` pin to the registers is built to 5.1 ns at the slow
corner, with a skew of 0.7 ns over all registers. The PHY budgets (2.7 ns on the west inputs and on
the east outputs) count from that mean arrival, so the PHYs' parallel clocks must be aligned to it.
At the fast corner the same tree gives about 0.54 of the slow figure. [to fill from the routed top:
the measured mean insertion delay and skew at both corners.]

In shift both clock pins run at 25 MHz from the tester.


Resets
------

``link_rst_n`` and ``apb_rst_n`` are active low, may be asserted at any time without a clock,
and are released inside the block through a two-stage synchronizer in their own domain. Each
domain leaves reset two of its clock edges after its pin is released, so the clock must run for
the release to take effect. Either reset may be used alone while the other domain runs. The
outcome of each is given in the interface document (section Resets).

The link reset also clears the SYSREF alignment, so the system must send a SYSREF event after
releasing it. In shift, ``scan_mode`` at 1 passes both resets straight through.


Scan
----

The block has 40 scan chains. Chains 0 to 7 are the top's, and chains 8 + 8k to 15 + 8k are
partition k's (about 400 flops each). In shift, ``scan_en`` and ``scan_mode`` are 1 and both
clock pins run at 25 MHz. Every clock gate is open during shift, no chain mixes the two clock
domains, and the reset synchronizers are bypassed. [to fill from the scan stitching run: the
length of each top chain.] Only the ``func`` and shift modes are constrained.

The SRAMs' BIST ports are held inactive, and memory test is outside this block's scope.


Power
-----

The supply pins are the top's TopMetal2 straps, VDD and VSS, at 1.2 V nominal. The SRAMs'
``VDDARRAY`` is tied to VDD inside the block. Inside, TopMetal1 carries the partitions' supply to
their own grids.

The static IR drop limit of 2% per rail (24 mV) is measured from the TopMetal2 pins. It is shared
out as 0.8% (9.6 mV) for the top grid and 1.2% (14.4 mV) inside each partition. Any drop in the
chip's grid before the TopMetal2 pins is outside that budget. [to fill from the IR analysis of
the sustained bench run: the block's average current and the measured drop at each level.]


Abutted PHYs
------------

The west PHYs deliver one 66-bit block per lane per cycle into flops at the west pins, with an
input budget of 2.7 ns after the mean clock arrival, driven by the equivalent of
``sg13g2_buf_2``. The east PHYs receive 40 bits per lane per cycle from flops at the east pins,
valid at most 4.8 ns after the mean clock arrival (an output budget of 2.7 ns), and present 20 fF
on each pin. Bit 65 of a 204C block and bit 39 of a 204B word are the first bits on the serial
line.
