r20: coiba_jbr sign-off on layout r19
=====================================

The top's full sign-off, ``signoff run signoff/coiba_jbr.toml --record``, on layout r19 (the top
routed on the signed-off partition, layout r15, whose own sign-off is r17 and whose folder the
levels check reads). Every check ran, DRC and LVS included.

r20a, commit cf1c519 with the pending rows of r16
-------------------------------------------------

Run with 6 jobs, 57 minutes (DRC most of it)::

  FAIL  slack        34 of 37 items passed
        fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row coiba_jbr:slack:setup/*/slow_1p08V_125C: remove the row
        fail hold/func/fast_1p32V_m40C: -0.03534 ns (at least 0), u_apb_regfile/g_link[2].supported_link$_DFF_PN0_/Q to
          u_apb_regfile/shadow_release[102]$_DFF_PN0_/SCD; 1 of 7738 endpoints miss
  OPEN  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 18 pins over; worst u_err_counters/place6056/A 1.1 ns (at most 1), link_diode_398/A 1.1 ns
        fail port_buffers: 1168 ports meet logic with no buffer or pad between
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  levels       1 of 1 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row coiba_jbr:record: remove the row
  figures: ... power_mw=325.82 period_ns=7.5 setup_slack_ns=0.44663 hold_slack_ns=-0.03535 ...
  SIGNOFF FAIL coiba_jbr (not signed off): 28 passed; failed: slack, record; open: electrical

The setup miss of r16 (-0.235 ns on the clock-gating checks) is gone: the repair after global
routing now reads the fitted wire parasitics, saw the check at -0.202 ns and mended it. Two
pending rows no longer had anything under them and failed for that; they were removed. The hold
endpoint and the slew pins are new against r16's rows, so they failed outright; their rows now
give r20a's figures.

The top's ECO stage was then tried on this layout (r19, ECO stage); its result had 146 clock nets
partly open at sign-off's parasitics check, and that run was stopped there.

r20, commit a5b1003
-------------------

The same layout with the pending rows brought to r20a's figures, 8 jobs, 49 minutes::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 18 pins over; worst u_err_counters/place6056/A 1.1 ns (at most 1), link_diode_398/A 1.1 ns
        fail port_buffers: 1168 ports meet logic with no buffer or pad between
  OPEN  slack        34 of 36 items passed
        fail hold/func/fast_1p32V_m40C: -0.03534 ns (at least 0), u_apb_regfile/g_link[2].supported_link$_DFF_PN0_/Q to
          u_apb_regfile/shadow_release[102]$_DFF_PN0_/SCD; 1 of 7738 endpoints miss
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  levels       1 of 1 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN coiba_jbr (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

Its figures are the coiba_jbr rows of runs/signoff.csv. Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (layout r12, RTL eb5b203)
     - r20 (layout r19, RTL cb9ddb7)
   * - Setup at slow, func (ns)
     - +0.263
     - +0.447
   * - Hold at fast, func (ns)
     - -0.015 (7 endpoints)
     - -0.035 (1 endpoint)
   * - Slew pins over 1.0 ns at slow
     - 91, worst 2.075 ns
     - 18, worst 1.100 ns
   * - Port skew at slow, link_clk / apb_clk (ns)
     - 0.627 / -
     - 0.133 / 0.163
   * - Clock pin slew at typical (ps)
     - -
     - 133.5
   * - IR drop, worst rail
     - 0.314%
     - 0.243%
   * - Power, workload at typical (mW)
     - 337.7
     - 325.8
   * - DRC (kit deck), LVS, levels
     - DRC and LVS pass, partitions as black boxes
     - all pass

Not closed by this run: the hold endpoint, the 18 slew pins and the port buffers (signoff/pending).
