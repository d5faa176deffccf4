.. ============================================================================
.. r09_closing.rst  Calibrated wire estimates and chains walked by zone
.. ============================================================================

====================================================
r09 Calibrated wire estimates and chains by zone
====================================================

Commit 08be4a1, cloned afresh, ``make finish FLOW_THREADS=8`` (27 minutes)
and ``make signoff SIGNOFF_ARGS=--record`` (about 50 minutes, DRC with the
extra rules 33 of them). The clone was brought to cfeaff1 before the sign-off,
which changes no flow input. Every check of the sign-off command passed; the
run ended in FAIL only because the rows of signoff/pending that it closed were
still present, and they were removed afterwards. Every project check passed.

1 Changes
=========

- flow/layer_rc.tcl (LAYER_PARASITICS_FILE) replaces the platform's layer RC.
  Each routing layer takes its capacitance and resistance from the technology
  LEF times a factor fitted to the sign-off extraction of r07
  (scripts/rc_correlation.tcl), so the estimates follow a kit whose LEF
  changes. The flow's slow and fast corners take the 1.12 and 0.88 spread that
  the sign-off extraction applies.
- The chains are walked zone by zone: each channel of the west column, the
  centre, then each channel of the east column. On the r07 placement, hops of
  over 300 um fell from 66 to 19 and the chain wire from 196 to 170 mm; the
  long hops left run along a channel or up the column edge that faces the
  centre.
- HOLD_SLACK_MARGIN 0.10 (was 0.05), because the tightest hold paths of r07
  ran through sg13g2_buf_1 port buffers that the kit update replaces.

2 Wire estimates
================

The per-layer fit on r09 agrees with r07's within 5 %.

::

    Layer       Share     LEF C   Base C    Fit C  Factor     LEF R   Base R    Fit R  Factor
    Metal2       11.9    0.0930   0.1691   0.1484   1.596     0.515    2.535    0.436   0.846
    Metal3       31.7    0.0920   0.1828   0.1393   1.514     0.515    1.543    0.440   0.854
    Metal4       25.0    0.0918   0.1665   0.1686   1.837     0.515    0.631    0.436   0.846
    Metal5       31.4    0.0888   0.0857   0.1667   1.877     0.515    0.684    0.440   0.854

Extracted over estimated wire capacitance on the 50 longest nets of r09 (base
is the platform's RC, new is flow/layer_rc.tcl):

::

    Estimate           Median      P90      Max   Margin
    base_placement       2.22     3.32     3.57      72%
    base_global          1.26     1.61     1.80      45%
    new_placement        2.32     3.46     3.72      74%
    new_global           0.98     1.15     1.25      20%

Some rows of the sample, in fF:

======================================= ====== ========= ============ ============
Net                                     um     Extracted Global, base Global, new
======================================= ====== ========= ============ ============
scan_mode                               4,890  694.7     734.4        808.9
g_bank[0].column_write_data[76]         2,306  348.9     353.1        376.8
u_out_buffer/_4353__share136_net        2,444  389.5     319.3        417.1
clk_trunk_east_1_net                    2,524  288.3     313.3        436.6
======================================= ====== ========= ============ ============

The placement estimate misses the detours round the SRAMs, which no layer RC
can mend, so the repair after global routing sees them. The margins stay at
40 %, which covers extraction at 1.67 times the calibrated global-route
estimate (1.41 at the 99th percentile and 1.77 at worst over every signal net
of 100 fF or more in r07).

3 Result
========

The table compares r07 and r09 (sign-off command, extracted parasitics).

================================== ================ ================
Figure                             r07              r09
================================== ================ ================
Setup slack, func, slow (ns)       +0.911           +0.658
Hold slack, worst (ns)             +0.024           +0.079
Clock insertion, slow (ns)         2.199            2.265
Clock skew, slow (ns)              0.426            0.336
Capacitance misses (pins)          1                0
Fanout misses (pins)               5                0
Scan inputs without a buffer       6                0
Nets with partial parasitics       1                0
Power (mW)                         71.2             71.8
Static IR drop                     0.097%           0.129%
Placed cells                       39,851           41,065
Cell area (um2)                    739,181          749,574
DRC (extra rules), LVS             not run          clean
================================== ================ ================

From the sign-off command::

    PASS  slack        36 of 36 items passed, 117 s
    PASS  drc          3 of 3 items passed, 1952 s
    PASS  lvs          10 of 10 items passed, 713 s
    PASS  faults       4 of 4 items passed, 92 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.4957e+05 wire_length_um=3.4427e+06 power_mw=71.825 period_ns=10 setup_slack_ns=0.65829 hold_slack_ns=0.078955
    SIGNOFF FAIL minnow_im (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, rebuilt, levels, record
    fail pending/capacitance/*: nothing fails under the pending row minnow_im:electrical:capacitance/*: remove the row

From the project's checks::

    scan_shift_sim: PASS
    xprop_sim: PASS
    slow   insertion   2.265 ns  g_bank[2].u_bank/read_data[94]$_DFF_P_/CLK
    slow   skew        0.336 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS

The DRC note says that density was not checked; the block is handed over
without metal fill, which the SoC adds.

4 Worst paths
=============

The worst path of each mode and corner, from the sign-off reports:

===== ====== ====== ======= ================================================= =================================================
Mode  Corner Check  Slack   Path                                              Next step
===== ====== ====== ======= ================================================= =================================================
func  slow   setup  +0.658  SRAM g_bank[0] lo A_DOUT to read_data[0]; the     none needed; the capture register could sit
                            SRAM's clock-to-output (7.3 ns) dominates         closer to the pin if the ECO costs setup
func  fast   setup  +2.542  scan_in[4] buffer to din_falling[84] SCD          none
func  slow   hold   +0.289  stage3_data[89] to stage4_data[89] (excision)     none
func  fast   hold   +0.079  stage2_data[107] to a rescale partial_sum[0];     the ECO's hold repair keeps it above 0
                            a short register-to-register hop with early
                            launch
shift slow   setup  +2.061  scan_en to the pclk gate u_ref_floor_gate, under  none; a scan_en tree per clock would add
                            the 10 ns limit between clk and pclk; the         margin
                            scan_en tree dominates
shift fast   setup  +6.367  the same path                                     none
shift slow   hold   +0.289  as func                                           none
shift fast   hold   +0.079  as func                                           none
===== ====== ====== ======= ================================================= =================================================

5 Open
======

The kit update's ECO and its sign-off. The layout picture of this run is
``r09_final.png`` (also doc/layout.png).
