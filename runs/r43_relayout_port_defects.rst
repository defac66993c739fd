r43: both levels laid out again on the mended RTL
===================================================

Both levels were built again in a fresh clone of d587fe8 with an empty build folder, with the RTL
of commit 91a543f (the five port defects mended) copied in, and then with each flow change below.
The stages and thread counts are the committed ones. The build ran one level after the other, by
hand, as the steps of ``make signoff`` name them (``synth-link synth-top views-link
top-link-views``, then ``views-top``), from 21:51 UTC. The partition was laid out and signed off,
with one change to its flow (31d0995). The top was not: five builds ended in global route with
overflow or were stopped.

Synthesis
---------

::

  jbr_link   18,344 cells without ABC buffers (sign-off's count 18,340; release 1.4: 18,267)
  coiba_jbr  14,366 cells without ABC buffers (release 1.4: 14,325)

The partition
-------------

The first layout met setup and hold at sign-off. It failed ``electrical`` on four SRAM pins, in a
run of sign-off's parasitics, corners, slack, clocks, electrical and equivalence checks on the
routed database::

  fail slew/func/slow_1p08V_125C: 4 pins over; worst u_deskew1/u_sram_low/u_macro/B_MEN 0.6927 ns (at most 0.5952), u_deskew1/u_sram_low/u_macro/B_REN 0.6927 ns (at most 0.5952)
  figures: period_ns=7.5 setup_slack_ns=0.011241 hold_slack_ns=0.02625

The net is the read enable of u_deskew1's two SRAMs. At placement a ``sg13g2_buf_4`` drove it.
After global route a ``sg13g2_buf_1`` (``fanout11323``) drove 330 um of wire to four SRAM pins, a
register and three diodes. The flow's own estimate on ``5_1_grt.odb`` already gave 0.70 ns
against the SRAMs' 0.60 ns limit, so the net was over its margin after the stock repair. A
``repair_design`` with the flow's margins, run by hand on that database, found 6 such nets and
took this one to 0.11 ns. The partition's hook after global route
(flow/jbr_link/global_route_repair.tcl) therefore runs ``repair_design`` once more before its
short hold pass. The partition was built again from global route::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 2 nets.

The same sign-off checks then passed, and the flow's reports of the routed partition gave::

  6_final at slow    setup wns    0.019 ns    hold wns 0.211 ns
  6_final at fast    setup wns    1.337 ns    hold wns 0.007 ns
  figures: period_ns=7.5 setup_slack_ns=0.002252 hold_slack_ns=0.027325

Sign-off of the routed partition, ``signoff run signoff/jbr_link.toml -j 6 --record`` in the same
clone once it held d9f3fd2 (the same RTL and flows, and the bench of twelve runs), from 00:04 to
00:20 UTC::

  PASS  mutants      2 of 2 items passed, 817 s
          note: survivor 96 (control): rtl/deskew_buffer.sv:18: u_deskew1.wr_en_q is never reset
          note: survivor 104 (control): rtl/txb_link_fsm.sv:95: u_link_fsm.reinit stuck at 0 in '!reinit', in the logic of u_link_fsm.cgs_whole_q
  figures: bench_payload_bits_per_cycle=128 synth_cells=18340 die_area_um2=1.5431e+06 core_area_um2=1.5182e+06 cell_area_um2=4.0689e+05 wire_length_um=1.3139e+06 power_mw=77.657 period_ns=7.5 setup_slack_ns=0.002252 hold_slack_ns=0.027325 timed_endpoints=13826 exceptions=4 excepted_endpoints=16
  SIGNOFF PASS jbr_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

runs/signoff.csv took the partition's figures of this run. The two surviving mutants are the ones that ``make proofs`` already covers (the deskew_wr_en
proof and link_fsm_reinit_tb). Coverage was 100% of lines and branches, IR drop 0.145%, port skew
0.178 ns and utilization 52.16%. The project's own checks on the routed partition, run by make in
the same clone::

  PASS latency 7 s             west pins -> SRAM A_DIN 4 (at most 4); read address -> east pins 11 (at most 12)
  PASS xcheck 10 s             583 checks on the RTL
  PASS utilization-link 3 s    52.16% (target 53% within 2 points)
  FAIL check-trunk-link 3 s    22 of 122 trunk nets in violation (release 1.4: 19)
  PASS scan-shift-link 16 s    8 chains, 2898 scan flops

.. list-table::
   :header-rows: 1

   * - Partition figure
     - r42 (release 1.4)
     - r43
   * - Setup at slow, sign-off
     - +0.047 ns
     - +0.002 ns
   * - Hold at fast, sign-off
     - +0.015 ns
     - +0.027 ns
   * - Power
     - 77.59 mW
     - 77.66 mW
   * - IR drop, port skew
     - 0.155%, 0.106 ns
     - 0.145%, 0.178 ns
   * - Trunk nets in violation
     - 19 of 122
     - 22 of 122
   * - Synthesized cells
     - 18,267
     - 18,340

The setup slack of +0.002 ns passes, but it leaves no margin. The release bars,
``signoff run signoff/jbr_link.toml -j 8 --release --out build/signoff_release/jbr_link`` in the
same clone from 01:15 to 01:22 UTC::

  SIGNOFF PASS jbr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. image:: images/r43_jbr_link_routed.png

*The routed partition of this run, drawn by flow/jbr_link/layout_image.tcl from
results/.../jbr_link/base/6_final.odb.*

The top
-------

The top was built five times on the partition's views, each time from its synthesis or its
floorplan:

.. list-table::
   :header-rows: 1

   * - Build
     - Partition views and change
     - Global route
     - Outcome
   * - 1
     - first layout (four SRAM pins over their slew limit)
     - no overflow after 60 passes, with two clock nets of the strip without their rule (GRT-0273)
     - stopped in detailed routing, since its partition was built again
   * - 2
     - second layout (31d0995)
     - overflow 179 after 60 passes (Metal4 140, Metal5 34, Metal3 5), four clock nets without
       their rule
     - GRT-0116
   * - 3
     - second layout, 150 passes
     - overflow 165 (Metal4 149, Metal5 16) after five clock nets lost their rule, then "GRT-0230
       Congestion iterations cannot increase overflow"
     - GRT-0116; not kept
   * - 4
     - second layout, six rows in each channel (22.68 um)
     - 141 routing cells over capacity after 50 extra passes, then 210 after another clock net
       lost its rule
     - stopped; not kept
   * - 5
     - second layout, placement not timing-driven
     - 316 routing cells over capacity after 50 extra passes; after the clock tree, 48 setup
       endpoints were left at up to -0.289 ns (build 2: none)
     - stopped; not kept

The two views differ only in the partition's timing arcs, since its pins and blockages are fixed,
and the top's placement is timing-driven. Builds 2 and 3 failed at the same place (congestion
report, build 3)::

  capacity:23 usage:24 (180.0000, 1576.8000) - (187.2000, 1584.0000)
  capacity:0 usage:1 (180.0000, 1591.2000) - (187.2000, 1598.4000)
  capacity:0 usage:1 (172.8000, 1540.8000) - (180.0000, 1548.0000)
  ...

Every overflowing routing cell lies between x = 50 and 200 um. Those cells are in the channel
between u_link1 (up to y = 1,568.70 um) and u_link0 (from y = 1,587.60 um), or over the edges of
the two partitions, whose Metal4 and Metal5 have no capacity there. The status pins of u_link1 to
u_link3 sit at x = 12 to 199 um. Their nets run along the channels and climb to the strip on
TopMetal1. The channel's horizontal tracks at its west end were full (23 of 23). In builds 4 and 5 the cells over capacity lay at x below 200 um and y
from 1,400 to 2,200 um, the same west end. This is the weakness that the README lists for the
top's global route, met this time through a change in the partition's views. It is the same
crossing that stopped the port-buffer trials (r24, r41). Neither six rows in each channel nor a
placement that ignores the partition's arcs relieved it.

To give the demand a number, runs/r43_band_crossings.tcl (``ODB=... openroad -exit``) read the
pins of every signal net from the clock tree stage's database of builds 2 and 5. Build 2 was run again to that stage for this, from 01:32 UTC, and its
placement and clock tree databases have build 2's checksum prefixes (``3_5_place_dp
76b122e6c3cd0cf96e2d``, ``4_1_cts f0693fd2fb0122b60267``), and its global route ended as build
2's had, with an overflow of 179 (Metal4 140, Metal5 34, Metal3 5). A net crosses a band when it has pins
both north and south of that band, outside the partition itself::

  build 2   u_link0: 311 nets cross the band; 33 with a pin at x < 250 um; 24 wholly at x < 250 um
            u_link1: 199 nets cross the band; 32 with a pin at x < 250 um; 18 wholly at x < 250 um
            u_link2: 101 nets cross the band; 18 with a pin at x < 250 um;  9 wholly at x < 250 um
  build 5   u_link0: 316 nets cross the band; 50 with a pin at x < 250 um; 42 wholly at x < 250 um

The timing-driven placement keeps fewer crossings at the west end than the other one, yet both
overflowed there. runs/r43_topmetal1_tracks.tcl counted the TopMetal1 tracks over each band that
no partition obstruction or supply wire blocks, on build 2's clock tree database::

  TopMetal1 direction VERTICAL, pitch 2.28 um, width 1.64, spacing 1.64; x tracks 935
  u_link0: x < 250 um: 53 of 76 TopMetal1 tracks free over the band
  u_link0: x < 400 um: 87 of 122 TopMetal1 tracks free over the band

The pitch printed is the LEF's; the flow's tracks are 3.28 um apart (FLW-0971). The global route
stage closes more TopMetal1 tracks beside the supply straps (FLW-0906, 222 of
935 over the die), which this count leaves out. Even so, 24 to 33 crossing nets against about 40
to 53 tracks do not make TopMetal1 over u_link0 the limit, and no TopMetal1 cell appears in the
congestion reports. The overflow lay in the channel's horizontal tracks at its west end (23 of
23) and on Metal4 and Metal5 just inside the partitions' edges, where they have no capacity, that
is, on the way from the status pins along the channel to the climb. The channel's capacity per
layer was not counted.

Not checked, and open
---------------------

The top's layout, its sign-off and its own checks (flat timing, skew and insertion through the
hierarchy, scan shift of the top, the four-state check of the netlist, the strict antenna deck,
the trunk report) were not run on the new RTL. Neither was ``make handoff``, nor ``--release`` on
the top. The top's function checks passed on the new RTL in CI (record b12: design, bench,
coverage 99.79% of lines and 98.86% of branches, mutants 29 of 30 and 20 of 20). Its crossings,
structure and rtl checks need the routed top, and a run of them in this clone stopped with::

  ERROR crossings    0 of 1 items passed, 0 s
          error run: files.odb: there is no file build/flow_top/results/ihp-sg13g2/coiba_jbr/eco/6_final.odb

So the sign-off command has not judged the top's crossings on the new RTL, including the
``snap_clear`` entry whose reason 91a543f rewrote.

The partition's setup slack fell from +0.047 to +0.002 ns. Sign-off's worst setup path at slow
(timing/func/slow_1p08V_125C/setup.rpt) runs from the north input ``cfg_np_minus1[0]`` (5.0 ns
after the mean clock arrival, as the north budget gives) to ``np_minus1_q[0]``, through two
``sg13g2_dlygate4sd3_1`` cells that the hold repair put on it (0.671 and 0.695 ns)::

  0.0023 cfg_np_minus1[0] -> np_minus1_q[0]
  0.0644 cfg_np_minus1[4] -> np_minus1_q[4]
  0.0673 cfg_n_minus1[1]  -> n_minus1_q[1]

Why the hold repair chose two long cells on this input, where release 1.4's layout had more
setup slack, was not traced.
