.. ============================================================================
.. r17_release.rst  Release run 1.1: decaps in both designs
.. ============================================================================

============================================
r17 Release run 1.1: decaps in both designs
============================================

Commit 4edea27, cloned afresh into an empty build folder, ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record``, followed by ``make views`` and ``make
views-eco`` in the same clone. The release commit adds only records and
documents to 4edea27, whose scripts are those of r16 (47e4fe8). The flow of
r17 gave the same 6_final.def as r16.

1 Changes since r13
===================

flow/fill.tcl places decap cells in every row gap that takes one at the end
of detailed routing, after the antenna diodes, and keeps plain fillers beside
any master whose Metal1 would face a decap too closely (r14). The ECO takes
fill and decaps out before it legalizes and places them again with the same
script after its route. The layout picture hatches the tiles that hold decaps.

2 Frozen design
===============

From the sign-off command::

    PASS  antenna      1 of 1 items passed, 68 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  lvs          10 of 10 items passed, 1593 s
    PASS  routing      6 of 6 items passed, 2228 s
    PASS  drc          3 of 3 items passed, 3205 s
    PASS  faults       6 of 6 items passed, 100 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.4409e+05 wire_length_um=3.4108e+06 power_mw=71.996 period_ns=10 setup_slack_ns=0.65556 hold_slack_ns=0.04105 timed_endpoints=31823 exceptions=10 excepted_endpoints=618 max_delays_ns=10
    SIGNOFF PASS minnow_im: 30 passed; not applicable: frozen, rebuilt, levels, record

From the project's checks::

    [INFO FLW-0901] Decaps placed: 170309 sg13g2_decap_8, 8389 sg13g2_decap_4; Metal1 spacing 0.180 um; decaps removed beside a facing master: 0
    chain 1  PASS  846 flops, 3469 bits in 4 patterns    (and chains 0, 2 to 7)
    scan_shift_sim: PASS
    xprop_sim: PASS                                        (RTL)
    xprop_sim: netlist of build/flow/results/ihp-sg13g2/minnow_im/base/6_final.odb
    clk outputs    301 cycles  in_ready, out_valid, scan_out unknown in 0, last at     0.0 ns
    xprop_sim: PASS
    slow   insertion   2.328 ns  g_bank[2].u_bank/read_data[70]$_DFF_P_/CLK
    slow   skew        0.476 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: PASS

The table compares r13 with r17.

================================== ================ ================
Figure                             r13              r17
================================== ================ ================
Decaps (sg13g2_decap_8, _4)        none             170,309, 8,389
Decap capacitance (spec. 11.1)     none             6.83 nF
Setup slack, func, slow (ns)       +0.656           +0.656
Setup slack, shift, slow (ns)      +1.778           +1.778
Hold slack, fast (ns)              +0.041           +0.041
clk insertion, slow (ns)           2.328            2.328
clk skew, slow (ns)                0.476            0.476
Placed cells (no fill or decap)    40,274           40,274
Power, typical (mW)                71.858           71.996
Leakage power (mW)                 0.017            0.155
Static IR drop, VDD                0.126 %          0.102 %
Static IR drop, VSS                0.068 %          0.070 %
DRC time (s)                       2,065            3,205
================================== ================ ================

The decaps add 0.138 mW of leakage at the typical corner, the figure that
section 11.1 of the specification derives from the Liberty. The worst VDD
drop moved from an antenna diode at (2012.88, 945) to a clock buffer at
(2011.64, 748.89), and the VSS drop rose by 0.002 points. The DRC and LVS
took longer with the decaps' shapes, and part of the DRC ran beside the ECO
sign-off of r16.

3 Kit-update ECO
================

The ECO read the routed frozen database with the updated kit and ran its four
stages in about 41 minutes (8 threads, with the frozen sign-off beside it). Stage 2
took the fill and decaps out and replaced 4,628 sg13g2_buf_1 by sg13g2_buf_2
and 2,450 sg13g2_inv_1 by sg13g2_inv_2. Legalization with every other cell
locked moved 2,667 of them, and stage 3 added 9 sg13g2_buf_2 for hold. Stage 4
routed all 40,735 signal nets again (10,798 touched), with two antenna rounds
and no routing or antenna violation, and then placed the decaps with the
frozen design's script::

    [INFO FLW-0901] Decaps placed: 8534 sg13g2_decap_4, 168934 sg13g2_decap_8; Metal1 spacing 0.180 um; decaps removed beside a facing master: 0

The grown cells took the sites of 1,375 sg13g2_decap_8, and 145 more
sg13g2_decap_4 fill the rest of those gaps, so the ECO keeps 6.78 nF of the
frozen design's 6.83 nF. The table gives the ECO's own report before any
change (stage 1) and the sign-off command's figures at the end. Cell area,
power and IR drop in the first column are the frozen design's sign-off
figures.

================================ ================== ==================
Figure                           Before (stage 1)   After (sign-off)
================================ ================== ==================
Banned instances                 7,078              0
Decaps (sg13g2_decap_8, _4)      170,309, 8,389     168,934, 8,534
Setup slack, func, slow (ns)     +0.640             +0.602
Setup slack, shift, slow (ns)    +1.568             +2.709
Hold slack, fast (ns)            +0.038             +0.063
Slew, capacitance, fanout        0, 0, 0            0, 0, 0
clk insertion, slow (ns)         2.454              2.358
clk skew, slow (ns)              0.525              0.419
Placed cells (no fill or decap)  40,274             40,648
Cell area, um2                   744,087            758,998
Power, typical (mW)              71.996             73.263
Static IR drop, VDD              0.102 %            0.114 %
Static IR drop, VSS              0.070 %            0.064 %
================================ ================== ==================

From the sign-off command (signoff/minnow_im_eco.toml)::

    PASS  antenna      1 of 1 items passed, 56 s
    PASS  electrical   19 of 19 items passed, 119 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  frozen       4 of 4 items passed, 213 s
    PASS  lvs          10 of 10 items passed, 910 s
    PASS  routing      7 of 7 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 2298 s
    PASS  faults       3 of 3 items passed, 18 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.59e+05 wire_length_um=3.4182e+06 power_mw=73.263 period_ns=10 setup_slack_ns=0.60224 hold_slack_ns=0.062548 timed_endpoints=31823 exceptions=10 excepted_endpoints=618 max_delays_ns=10
    SIGNOFF PASS minnow_im_eco: 31 passed; not applicable: rebuilt, levels, record

From the project's checks on the ECO database::

    scan_shift_sim: PASS                                   (all eight chains)
    xprop_sim: netlist of build/eco/eco_final.odb
    xprop_sim: PASS
    slow   insertion   2.358 ns  g_bank[3].u_bank/read_data[16]$_DFF_P_/CLK
    slow   skew        0.419 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: 40548 nets, largest fanout 8 without diodes (limit 8), 591 antenna diodes left out
    check_fanout: PASS
    check_banned: PASS 240562 instances, none of the 12 banned cells
    check_sram_frozen: PASS 8 SRAMs at their frozen place and orientation

``make signoff`` ended with status 0. The layouts are ``r17_final.png``
(also doc/layout.png) and ``r17_eco.png``.

4 Views
=======

``make views`` and ``make views-eco`` built both sets from this run. Their
read-back reports are the same as r13's, line for line: every model within
6 ps (frozen) and 5 ps (ECO) of the flat block at every corner, and every SDC
file within 0.1 ps of its mode SDC. The netlists with supplies, which serve
LVS, hold the decaps (170,309 sg13g2_decap_8 in the frozen set and 168,934 in
the ECO set), and the plain netlists leave them out. The figures are in the
integration notes, section 7.

5 Hold margin from repair to sign-off
=====================================

The flow repairs hold to 0.1 ns in the global-route stage, and the sign-off of
r13 and r17 gives +0.041 ns at the fast corner, on the scan hop from
u_out_buffer/spare_data[78] to the SCD pin of
u_excise/rescale_block[2].rescale_unit/result[14]. r17 differs from r13 only
by the decaps placed after routing, so the analysis ran on r13's databases.
That path and every hold endpoint of r13 were timed at the fast corner in four
views, by OpenROAD scripts kept outside the repository:

- Repair: the global-route stage of r13 run again from 4_cts.odb with the
  commands of its log, and timed right after repair_timing. It found the same
  317 hold violations, added the same 153 hold buffers and 225 antenna diodes,
  and so stands for the view in which the repair worked.
- Saved global route: 5_1_grt.odb with estimate_parasitics -global_routing and
  5_1_grt.sdc.
- Routed: the sign-off's flat copy of 6_final.odb with the sign-off's fast SPEF
  (OpenRCX with the kit's rules, capacitance scaled by 0.88) and 6_final.sdc.
- Sign-off: the same layout and SPEF, with the fast libraries only, the func
  and shift SDCs and on-chip variation, as the sign-off command times. It
  gives +0.0411 ns, as in the sign-off report.

Each view was timed again with every derate set to 1. Note that the flow SDC
sources the same clock constraints as the mode SDCs, so the repair already
works with the 5 % early and late derates of sign-off. They cost this path
0.072 ns in the repair's view and 0.074 ns at sign-off, so OCV explains none of
the difference.

The repair never touched this path. In its view the path had +0.136 ns, above
the margin, and it lost 0.095 ns on the way to sign-off. The 0.059 ns between
the repair's worst figure (+0.100 ns, at u_out_buffer/out_data[27]) and that of
sign-off therefore compares two different endpoints. The table splits the
path into its parts, in ns at the fast corner with the derates. The last column
gives each part's effect on the slack from the repair's view to sign-off.

=================================== ========== ============ ========== =========
Part                                Repair     Saved global Sign-off   Effect on
                                               route                   slack
=================================== ========== ============ ========== =========
Common trunk to clk_trunk_east_1,   0.2845     0.2841       0.2653     +0.002
early and late                      0.3144     0.3140       0.2932
Launch branch, clk_tap_east_gates0  0.6211     0.6397       0.5970     -0.024
to the CLK pin
Capture branch, clk_trunk_east1_1   0.6719     0.7510       0.7369     -0.065
to the CLK pin
Reconvergence credit                0.0299     0.0299       0.0279     -0.002
Clock to Q and wire (no buffer)     0.1397     0.1397       0.1344     -0.005
Library hold time                   -0.0975    -0.0975      -0.0965    -0.001
Uncertainty                         0.050      0.050        0.050      0
Slack                               +0.1364    +0.0758      +0.0411    -0.095
Slack, derates set to 1             +0.2084    +0.1526      +0.1146
=================================== ========== ============ ========== =========

Nearly all of the loss is in the clock tree, where extraction puts the capture
clock 0.044 ns later and the launch clock 0.043 ns earlier than the
global-route estimate. One wire carries most of it. clk_trunk_east_1 drives
three trunk buffers, and its branch of about 880 um to clk_trunk_east1_1
extracts with about 1 kohm, 0.104 ns of wire delay and 0.204 ns of slew at the
pin, against 0.053 ns and 0.118 ns in the estimate. That stage is 0.070 ns
slower, 0.051 ns in the wire and 0.019 ns in the buffer that the slower slew
drives, although the net's capacitance agrees within 2 % (341 fF estimated,
347 fF extracted). The launch branch is 0.024 ns faster, spread over its
stages with at most 0.009 ns in one. The data path is a direct Q to SCD hop
and, with the hold check, loses 0.006 ns. The flow SDC and the func and shift
SDCs give the same slack on this path. Only port paths differ between them,
because the flow SDC keeps the reference registers chosen after clock tree
synthesis (out_ready to u_out_buffer/advance, +0.016 ns in the flow SDC and
+0.078 ns in the func SDC).

No cell was added on the path after the repair. None of the 225 antenna diodes
of the global-route stage or the 22 of detailed routing sits on any of its
nets, the 4 buffers of the limit repair after the diodes are elsewhere, the
fillers carry no signal, and the block has no metal fill. The antenna repair
did move the path in the saved global route. It rerouted clk_trunk_east_1 in
the global route (513 fF estimated), so 5_1_grt.odb shows +0.076 ns here and
46 endpoints below 0.1 ns, which the repair never saw. Detailed routing gave
the net its short route again.

The path is typical of the worst endpoints but not of the repaired ones:

- The 317 endpoints that the repair worked on ended at +0.094 ns or more at
  sign-off, with a median gain of 0.064 ns, so the margin held where it was
  applied.
- The 20 worst endpoints at sign-off had +0.124 to +0.157 ns in the repair's
  view and lost 0.048 to 0.097 ns (median 0.089 ns). Nineteen of them launch
  through clk_tap_east_gates0, 18 from u_out_buffer registers, and 14 capture
  through clk_trunk_east1_1.
- Over all 12,757 hold endpoints the change has a median of -0.004 ns, with 5 %
  of endpoints below -0.061 ns and 5 % above +0.054 ns.

The estimate errs in both directions, and the worst sign-off paths are those
where it erred against hold, here on both clock branches. The flow therefore keeps
0.1 ns only on the endpoints that it repairs. Of the 6,630 endpoints at +0.1 to
+0.2 ns in its view, some lost up to 0.107 ns to the extraction of their clock
branches, and r13 keeps +0.041 ns over the block.

Not checked: the flow's own extraction (6_final.spef, nominal capacitance)
gives +0.047 ns on the path and was not used further. The replay stopped with
EST-0104 before the limit repair after the antenna diodes, so the saved global
route stands for that step. It matches the replay after the antenna repair on
this path and differs at only 4 endpoints, all above +0.24 ns. The slow corner
and the ECO database were not compared.

6 Not checked
=============

The DRC ran without the kit's density rules, and the block has no metal fill
(integration notes, section 7.5). The ECO routes every signal net again
(r15). The decap capacitance is derived from the kit's oxide thickness and
gate areas (specification, section 11.1), not extracted, and its effect on
supply noise was not simulated.
