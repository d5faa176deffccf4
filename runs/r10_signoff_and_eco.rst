.. ============================================================================
.. r10_signoff_and_eco.rst  Frozen sign-off and the first full ECO
.. ============================================================================

==========================================
r10 Frozen sign-off and the kit-update ECO
==========================================

Commit ab0e715, cloned afresh, ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record``. The frozen design was signed off. The ECO stopped in
its routing stage, was mended (commit 38fcc7e) and run again from that stage
in the same clone, and the ECO's sign-off was then run there with ``make
signoff-eco``.

1 Frozen design
===============

The flow inputs were those of r09, and every figure repeated exactly (8
threads). With the rows that r09 had closed taken out of signoff/pending, the
verdict was a pass::

    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed, 837 s
    PASS  drc          3 of 3 items passed, 2067 s
    PASS  faults       4 of 4 items passed, 90 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.4957e+05 wire_length_um=3.4427e+06 power_mw=71.825 period_ns=10 setup_slack_ns=0.65829 hold_slack_ns=0.078955
    SIGNOFF PASS minnow_im: 30 passed; not applicable: frozen, rebuilt, levels, record

Every project check passed on the frozen database (scan shift through all
eight chains, four-state simulation of the RTL, clock report, floorplan and
scan check, net-pin check).

2 ECO
=====

Stages 1 to 3 ran in 2 minutes. Stage 4 routed every signal net again without
a violation, then stopped in repair_design::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11929/X' and net 'net11929' at grid (2660400, 1436400): found route to 1 pins, expected 2

The resizer rebuilds each net's tree from the global route, and this net's
route, beside an SRAM, reached one of its two loads. Stage 4 now mends only
the drivers over their limits on the extracted route (its own procedure sizes
the driver up or adds a buffer) and leaves setup and hold to the margins of
stage 3. The rerun of stage 4 took 22 minutes and sized up one register,
u_in_buffer/write_data_west[69] (sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2), whose
rerouted net to two banks carried 550 fF in the r09 trial. The routes after it
were clean. The table compares the ECO's own reports before any change (stage
1, updated kit and rules) and at the end.

=============================== ================== ==================
Figure                          Before (stage 1)   After (final)
=============================== ================== ==================
Banned instances                7,815              0
Setup slack, func, slow (ns)    +0.642             +0.689
Setup slack, shift, slow (ns)   +1.837             +2.332
Hold slack, fast (ns)           +0.076             +0.086
Slew, capacitance, fanout       0, 0, 1 (shift)    0, 0, 0
clk insertion, slow (ns)        2.375              2.371
clk skew, slow (ns)             0.391              0.392
=============================== ================== ==================

Every sg13g2_buf_1 became an sg13g2_buf_2 and every sg13g2_inv_1 an
sg13g2_inv_2. No swap broke timing, so nothing was rebuffered. Legalization
with every other cell locked moved 2,980 of the 7,815 changed cells, 3.0 um on
average and 84.7 um at most.

The ECO's sign-off (signoff/minnow_im_eco.toml, updated LEF and extraction
rules, run without --record) passed every check of the design, decks
included, and failed on two items of its own making::

    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  frozen       4 of 4 items passed, 240 s
    PASS  lvs          10 of 10 items passed, 868 s
    PASS  drc          3 of 3 items passed, 2224 s
    ERROR faults       2 of 3 items passed, 18 s
            error sram_moved: the fault's build failed, which is no catch [...]: [ERROR ODB-0359] Attempt to change the origin of LOCKED instance g_bank\[0\].u_bank/u_sram_hi/u_macro
    FAIL  record       3 of 4 items passed, 0 s
    figures: [...] cell_area_um2=7.6573e+05 wire_length_um=3.4454e+06 power_mw=73.017 period_ns=10 setup_slack_ns=0.68888 hold_slack_ns=0.085611
    SIGNOFF FAIL minnow_im_eco (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels

The record item failed only because the run was made without --record. Of the
project checks on the ECO database, the clock report (2.371 ns, 0.392 ns at
slow), the floorplan and scan check, the net-pin check, the banned-cell check
(222,566 instances, fill included) and the frozen-SRAM check passed. The scan
shift simulation found no chain list beside the ECO database. The fault script
now unlocks the SRAM before moving it, and the scan check takes the frozen
chain list, with which the ECO database shifted all eight chains (commit
375ed11).

3 Findings on these databases
=============================

- 232 buffers in the frozen database drove nothing, and 711 cells with those
  that fed them. Global placement had buffered the scan_en and scan-data nets,
  and the stitch then moved every SCE and SCD pin off those trees. The stitch
  now joins the scan-enable pins to the scan_en port buffer's net and removes
  what is left without loads (commit 31b1ac5). One of these buffers,
  place11929, was the net on which the ECO's repair_design had stopped.
- A four-state simulation of the routed netlist, written for the ECO's own
  checks, left scan_out[7:1] unknown in every cycle after reset, in both
  databases. Each clk chain ends on a data register without reset, and the
  stitch had driven the port with a buffer, while the RTL ties scan_out low.
  Each scan_out is now gated with scan_mode (commit 188f659). The other
  control outputs were known in every cycle.

Both change the frozen layout, so r11 rebuilds and signs off both designs.

The frozen layout is that of r09 (``r09_final.png``). The ECO layout is
``r10_eco.png``, with the same SRAMs, pins and outline.
