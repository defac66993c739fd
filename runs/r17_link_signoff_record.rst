r17: jbr_link signed off on layout r15
======================================

The full sign-off of the partition, ``signoff run signoff/jbr_link.toml -j 6 --record``, was run
at commit a024602 on layout r15 (RTL cb9ddb7, back end 9e56665, built in a worktree of that
commit with placement on 4 threads and the later stages on 6, then copied unchanged into
build/flow_link). It ended::

  SIGNOFF PASS jbr_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its figures are the jbr_link rows of runs/signoff.csv (commit d0ac91b). The two pending rows
for the partition's hold and slew were removed before the run, since nothing fails under them
on this layout.

.. image:: images/r15_jbr_link_routed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (layout r11, RTL eb5b203)
     - r17 (layout r15, RTL cb9ddb7)
   * - Setup at slow (ns)
     - +0.038
     - +0.061
   * - Hold at fast (ns)
     - -0.101 (17 endpoints)
     - +0.006
   * - Slew and capacitance
     - 2 pins at 1.051 ns
     - none over
   * - Cell area (um2)
     - 421,955
     - 406,097
   * - Utilization
     - 53.16%
     - 52.11%
   * - Power (mW)
     - 80.9
     - 77.6
   * - IR drop
     - 0.147%
     - 0.136%
   * - Mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - Lines and branches
     - 99.6% and 98.6% (top bench)
     - 100% and 100%
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

A few lines of the run::

  PASS  electrical   19 of 19 items passed, 772 s
  PASS  slack        36 of 36 items passed, 772 s
  PASS  bench        15 of 15 items passed, 917 s
  PASS  mutants      2 of 2 items passed, 1822 s
        note: survivor 96 (control): rtl/deskew_buffer.sv:18: u_deskew1.wr_en_q is never reset
        note: survivor 104 (control): rtl/txb_link_fsm.sv:95: u_link_fsm.reinit stuck at 0 in '!reinit', in the logic of u_link_fsm.cgs_whole_q
  PASS  drc          3 of 3 items passed, 2056 s

Clock figures from the same run: insertion 1.581 ns (mean, slow), skew 0.227 ns, port skew
0.148 ns, clock slew 42 ps at typical. The two surviving control mutants are killed by the unit
benches of record b07 and are not reached by the sign-off bench.

Own checks on the same ``6_final.odb`` (commit d0ac91b)::

  utilization 52.11% (target 53% within 2 points)    UTILIZATION PASS
  122 trunk nets, 376 leaf nets, 18 trunk nets in violation   TRUNK FAIL
  scan_shift: PASS jbr_link: 8 chains, 2894 scan flops, clocks link_clk

The trunk rule stays open (signoff/pending). Hold at fast has 6 ps of margin, and r15 was built
on 6 threads, so a rebuild on the committed default of 8 may not repeat it exactly. The ECO
stage (``make eco-link``) was not run on this layout and is out of the chain.
