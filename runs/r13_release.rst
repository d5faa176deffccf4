.. ============================================================================
.. r13_release.rst  Release run: frozen sign-off and the kit-update ECO
.. ============================================================================

==============================================
r13 Release run: frozen design and kit update
==============================================

Commit c109c14, cloned afresh into an empty build folder, ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record``: the flow to GDS (about 30 minutes),
the frozen design's sign-off beside the ECO, then the ECO's sign-off, and the
project checks on both databases. ``make views`` and ``make views-eco`` were
run in the same clone afterwards. The release commit adds only records and
documents to c109c14.

1 Changes since r10
===================

The fixes of r10 to r12 are listed in their records. In short: the stitch
removes the buffer trees that it leaves without loads and gates each scan_out
with scan_mode at its pin, behind a port buffer; the column write-data
registers are sg13g2_sdfrbpq_2; the design is repaired again after the
global-route antenna diodes; clock leaves with registers more than 500 um
apart are split (FLW-0409, the three pop_clk_centre leaves); the project
checks add a four-state simulation of each routed netlist and a fanout count
without antenna diodes.

2 Frozen design
===============

From the sign-off command::

    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  lvs          10 of 10 items passed, 778 s
    PASS  drc          3 of 3 items passed, 2065 s
    PASS  faults       6 of 6 items passed, 107 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.4409e+05 wire_length_um=3.4108e+06 power_mw=71.858 period_ns=10 setup_slack_ns=0.65556 hold_slack_ns=0.04105
    SIGNOFF PASS minnow_im: 30 passed; not applicable: frozen, rebuilt, levels, record

From the project's checks::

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
    check_fanout: 40539 nets, largest fanout 8 without diodes (limit 8), 247 antenna diodes left out
    check_fanout: PASS

The table compares r10, the last frozen design signed off before these
changes, with r13.

================================== ================ ================
Figure                             r10              r13
================================== ================ ================
Setup slack, func, slow (ns)       +0.658           +0.656
Setup slack, shift, slow (ns)      +2.061           +1.778
Hold slack, fast (ns)              +0.079           +0.041
clk insertion, slow (ns)           2.265            2.328
clk skew, slow (ns)                0.336            0.476
Cells driving nothing              232              0
scan_out unknown after reset       7 of 8           0 of 8
Placed cells                       41,065           40,274
Cell area (um2)                    749,574          744,087
Power (mW)                         71.8             71.9
Static IR drop, VDD                0.129%           0.126%
================================== ================ ================

The skew rose because the three split leaves put one more buffer in front of
their registers (the earliest sink is now u_in_buffer/write_data_east[2] at
1.851 ns), and hold at fast fell with it. Both stay inside their targets.

The worst path of each mode and corner, from the sign-off reports:

===== ====== ====== ======= ====================================================== ==========================================
Mode  Corner Check  Slack   Path                                                   Next step
===== ====== ====== ======= ====================================================== ==========================================
func  slow   setup  +0.656  SRAM g_bank[0] lo A_DOUT[0] to read_data[0]; the       none needed; the capture register could
                            SRAM's clock-to-output dominates                       sit closer to the pin
func  fast   setup  +2.507  scan_in[4] to din_falling[84] SCD of bank 1            none
func  slow   hold   +0.303  u_out_buffer/spare_data[78] to a rescale result SCD    none
func  fast   hold   +0.041  the same scan hop                                      a hold buffer on this hop if the SoC
                                                                                   asks for more margin
shift slow   setup  +1.778  scan_en to the clock gate u_ref_floor_gate SCE,        none; a scan_en tree of its own for the
                            under the 10 ns limit between clk and pclk             pclk gates would add margin
shift fast   setup  +6.178  the same path                                          none
shift slow   hold   +0.303  as func                                                none
shift fast   hold   +0.041  as func                                                as func
===== ====== ====== ======= ====================================================== ==========================================

The layout picture is ``r13_final.png`` (also doc/layout.png).

3 Kit-update ECO
================

The ECO read the routed frozen database with the updated kit, built by
eco/kit_update.tcl, and ran its four stages in 24 minutes (8 threads). The
table gives its own reports before any change (stage 1, updated LEF and
rules) and at the end, with the sign-off command's figures in the last rows.

================================ ================== ==================
Figure                           Before (stage 1)   After (final)
================================ ================== ==================
Banned instances                 7,078              0
Setup slack, func, slow (ns)     +0.640             +0.602
Setup slack, shift, slow (ns)    +1.568             +2.706
Hold slack, fast (ns)            +0.038             +0.063
Slew, capacitance, fanout        0, 0, 0            0, 0, 0
clk insertion, slow (ns)         2.454              2.358
clk skew, slow (ns)              0.525              0.419
Placed cells (sign-off)          40,274             40,648
Cell area, um2 (sign-off)        744,087            758,998
Power, mW (sign-off)             71.9               73.1
Static IR drop, VDD (sign-off)   0.126%             0.124%
================================ ================== ==================

Stage 2 replaced 4,628 sg13g2_buf_1 by sg13g2_buf_2 and 2,450 sg13g2_inv_1 by
sg13g2_inv_2. No swap broke timing, so nothing was rebuffered, and
legalization with every other cell locked moved 2,667 of them by 2.8 um on
average and 71.0 um at most. Stage 3 added 9 sg13g2_buf_2 for hold. Stage 4
routed all 40,735 signal nets again (10,798 touched) in 22 minutes, with two
antenna rounds, no routing or antenna violation, and no driver over its
limits on the extracted route.

From the sign-off command (signoff/minnow_im_eco.toml)::

    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  frozen       4 of 4 items passed, 240 s
    PASS  lvs          10 of 10 items passed, 818 s
    PASS  drc          3 of 3 items passed, 2105 s
    PASS  faults       3 of 3 items passed, 24 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.59e+05 wire_length_um=3.4182e+06 power_mw=73.126 period_ns=10 setup_slack_ns=0.60224 hold_slack_ns=0.062548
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
    check_fanout: PASS
    check_banned: PASS 221946 instances, none of the 12 banned cells
    check_sram_frozen: PASS 8 SRAMs at their frozen place and orientation

``make signoff`` ended with status 0. The ECO layout is ``r13_eco.png``.

4 Views
=======

``make views`` and ``make views-eco`` built both sets. Every model was read
back within 6 ps (frozen) and 5 ps (ECO) of the flat block at every corner,
and every SDC file matched its mode SDC within 0.1 ps; the figures are in the
integration notes, section 7.

5 Not checked
=============

The DRC ran without the kit's density rules, and the block has no metal
fill. The ECO routes every signal net again rather than only the touched ones.
