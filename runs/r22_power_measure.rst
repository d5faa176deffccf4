.. ============================================================================
.. r22_power_measure.rst  Power of release 1.2 by group, unit and clock part
.. ============================================================================

======================================================
r22 Power of release 1.2 by group, unit and clock part
======================================================

This record measures where the power of release 1.2 goes, before any change
for release 1.3, and derives from it the budget of the power recovery: at
most 90% of release 1.2's power on each design, that is 67.0 mW for
minnow_im, 68.1 mW for minnow_im_eco and 68.1 mW for minnow_im_metal
(section 10 of the specification).

1 What was run
==============

The databases are those of r21, the release run of release 1.2 (a clean
clone of 54ee5ae, ``make signoff FLOW_THREADS=8``), and the instance powers
are those of r21's sign-off runs: ``power/instances.tsv`` and the figures of
``report.json`` in build/signoff/NAME. No power was computed anew.
``scripts/power_measure.py`` (run under OpenROAD's Python) reads them with the
signed-off database and the workload activity that the sign-off command
annotated (``activity/activity.tcl``), traces the clock network from the clk
and pclk ports, and sums the instance powers by group, unit and clock part.
Its outputs are committed in runs/r22/ (generated, with the generator named
in their first line). For each design the sum of the instance rows equals
the sign-off figure power_mw to the last printed digit (74.436, 75.718 and
75.738 mW).

Power settings of the sign-off configurations: none of the three has a
``[power]`` table, so the command's defaults apply: the first mode (func), the
typical corner (typ_1p20V_25C with nominal extraction), no supply sources
(the grid is fed at the block pins), no rail below the supply and no added
macro power. The workload is the bench's workload run, the whole run as the
window (227,928 ns at 100.00 MHz on clk). Release 1.3 changes none of these.

2 Power by group
================

================= ========= ============= ===============
Group (mW)        minnow_im minnow_im_eco minnow_im_metal
================= ========= ============= ===============
clock             20.037    20.279        20.285
sequential        23.100    23.320        23.319
combinational      9.839    10.655        10.658
macro (8 SRAMs)   21.461    21.464        21.477
leakage            0.154     0.154         0.154
total             74.436    75.718        75.738
================= ========= ============= ===============

The kit-update ECO adds 1.28 mW: 0.82 combinational, 0.24 clock and 0.22
sequential, from the cells that it resized and the 8% more wire capacitance.

3 Power by unit (minnow_im)
===========================

Instance power summed by the first level of the hierarchy. Clock buffers and
clock gates are counted under the clock tree whatever their name.

============================ ===== ======= ====== ========= ========
Unit                         Regs  Regs mW SRAMs  Other mW  Total mW
============================ ===== ======= ====== ========= ========
banks                        1,080 3.139   21.461 0.214     24.814
cube control                 474   2.090   0      2.118     4.208
row statistics and sorter    767   1.887   0      1.339     3.226
excision and rescale         1,462 8.262   0      2.361     10.624
input and output buffers     2,022 6.854   0      0.695     7.549
registers and crossings      224   0.058   0      0.000     0.058
reset synchronisers          4     0.012   0      0.000     0.012
spares                       158   0.797   0      0.000     0.797
top level (repair, scan)     42    0.000   0      3.112     3.112
clock tree                   0     0       0      20.037    20.037
============================ ===== ======= ====== ========= ========

Within excision and rescale: stage data registers 512 (3.197 mW), rescale
result registers 128 (0.799 mW), rescale partial products and quotients 416
registers (2.331 mW) and 9,257 cells (1.309 mW), the four log-magnitude units
172 registers (0.974 mW) and 2,792 cells (0.704 mW), the remaining side path
(floor, margins, flag limit, target, gains, flags) 234 registers (0.962 mW)
and 2,188 cells (0.617 mW). The ECO's and the metal-only ECO's units differ
by at most 0.35 mW (top level, the kit update's repair).

4 Clock tree
============

(minnow_im; the ECOs within 0.1 mW of each part, runs/r22/.)

============================ ===== ====== ======== ========= =========
Part and cell                Count mW     Internal Switching Wire (um)
============================ ===== ====== ======== ========= =========
clk ungated buf_16           120   2.728  1.747    0.981     \
clk ungated buf_8            191   1.839  1.395    0.443     \
clk ungated inv_8            4     0.013  0.008    0.006     33,974
clk gates slgcp_1            59    0.198  0.155    0.043     \
clk gated buf_16             761   8.433  5.682    2.750     \
clk gated buf_8              1,269 5.384  3.543    1.840     200,718
clk spare taps buf_16        54    1.291  0.791    0.500     \
clk spare taps buf_8         5     0.072  0.037    0.035     19,078
pclk (all)                   58    0.078  0.053    0.026     4,864
============================ ===== ====== ======== ========= =========

The ungated part is the trunk, taps, gate inputs and the runs to the gates;
the gated part is every buffer behind a clock gate; the spare taps are the
subtrees of the spare flip-flops' own taps. Of all buffers, 445 (all
sg13g2_buf_8, 2.225 mW) are balancing pads that the flow adds at branch roots
in steps of 0.1 ns. Buffer power is two thirds internal: the kit's buffers
draw 0.0057, 0.0105, 0.019, 0.040 and 0.080 pJ of internal energy a
transition for sizes 1, 2, 4, 8 and 16 (typical Liberty, smallest slew), so
the tree's cost follows the sizes that it is built with. 2,030 buffers behind
gates for about 5,600 gated registers is 2.5 times the count of a fanout-8
tree; 761 of them are sg13g2_buf_16.

5 Registers behind gates
========================

====================================== ==== ======= ======
Clock and gate (largest)               Regs mW      Enable
====================================== ==== ======= ======
clk, no gate (158 spares among them)   552  2.965   free
u_in_buffer pop gate                   260  2.595   0.719
u_excise stage 1 to 4 gates            678  4.001   1.000
u_excise log gate                      172  0.974   1.000
u_excise four rescale stage gates      544  3.131   1.000
u_out_buffer skid 0 and head gates     293  1.486   0.719
u_cube_ctrl stats and excise data      256  1.362   0.719
banks capture gates (4)                512  1.599   0.359
banks write data gates (4)             512  1.243   0.180
u_in_buffer entry gates (4)            512  1.483   0.180
u_out_buffer skid 1 to 5, spare        937  1.203   0.000
sorter entry gates (4)                 320  0.531   0.359
====================================== ==== ======= ======

Enable is the share of the workload for which the gate's enable is high. The
excision and rescale gates are always enabled (1.000): every one of their
1,394 registers takes every clock edge. Of the 394 ungated registers that are
not spares, 168 are the statistics stream's four log-magnitude units in
u_row_stats (0.93 mW), which convert every cell that the stream reads. A
stopped register still draws about 1.3 uW from its data pin and leakage
(u_out_buffer skid 1 to 5), against 5 to 6 uW clocked.

6 SRAM accesses
===============

Every SRAM has the same duty over the workload: A_MEN 0.5391, A_REN 0.3594,
A_WEN 0.1797, that is 0.359 reads and 0.180 writes per cycle (one write for
each stored cell, one read by the statistics stream and one by the excision
stream), and each draws 2.68 mW. The power tool weighs each ``when`` state of
A_CLK in the SRAM's Liberty (read 91.83, write 110.92, read and write 118.11
pJ, and below 2.2 pJ with A_MEN low) by the product of the pin duties. With
these duties that gives 25.74 pJ a cycle at A_CLK, and the measured 26.8 pJ a
cycle includes the address and data pins.

7 Budget
========

Each expected saving is derived from the figures above; the arithmetic is in
the notes below the table. Savings are for minnow_im; they apply to both
ECOs as written in the last two columns.

=== ================================================ ======== ======== ========
No. Measure                                          Frozen   ECO      Metal
=== ================================================ ======== ======== ========
1   Statistics stream: no SRAM read and held         6.2      6.2      6.2
    datapath on odd range bins
2   Excision side path gated in unraised rows,       4.5      4.5      4.5
    rescale bypassed and held for unflagged samples
3   Clock tree for power: tree built from smaller    3.5      3.5      3.5
    buffers, balancing pads of a smaller cell
4   Spare clock gated at its taps                    2.0      2.0      1.5
5   Power recovery after routing, in the base and    0.5      1.0      1.0
    again in the kit-update ECO
6   Hold repair at sign-off extraction (cost)        -0.05    0        0
\   Total expected saving (mW)                       16.7     17.2     16.7
\   Needed (mW)                                      7.44     7.62     7.64
\   Expected power (mW)                              57.8     58.5     59.0
=== ================================================ ======== ======== ========

Notes.

1. With reads on odd range bins suppressed, the statistics stream reads half
   as often: A_REN falls from 0.3594 to 0.2695 and A_MEN from 0.5391 to
   0.4493. The ``when`` states of A_CLK then give 18.38 pJ a cycle in place
   of 25.74 pJ, 0.736 mW less for each SRAM, 5.89 mW for eight. (Counted by
   accesses alone, the saving is a quarter of the reads, 0.0898 reads a
   cycle at 91.83 pJ, 0.82 mW an SRAM; the tool's figure is the one that is
   signed off.) Holding the statistics datapath on odd bins halves the
   clocking of the 168 log-magnitude registers of u_row_stats (0.93 mW) and
   the toggling of their logic and of the 128 statistics capture registers
   of the cube control: about 0.3 mW.
2. In the workload 49 to 59 of 64 rows are not raised (at least 77%). The
   side path holds 406 registers (1.94 mW) and about 3,000 cells (1.0 mW);
   gated in unraised rows it saves 0.77 x (0.8 x 1.94 + 1.0) = 2.0 mW, where
   0.8 is the clocked share of a register's power (section 5). The rescale's
   416 inner registers (2.33 mW) and 9,257 cells (1.31 mW) carry a sample
   only when it is flagged; with the sample bypassing it, they hold for
   unflagged ones, which are at least 90% (only flagged channels of raised
   rows are scaled): 0.9 x (0.8 x 2.33 + 1.31) = 2.9 mW. The bypass costs
   one 128-bit select and a tag each stage, about 0.2 mW, and the clock
   buffers behind the new gates are not counted: 4.5 mW in all.
3. The gated buf_16 draw 5.68 mW of internal power; as sg13g2_buf_8 they
   would draw half, 2.8 mW less. The 445 pads of sg13g2_buf_8 (2.23 mW) as
   sg13g2_buf_2 would draw about a quarter of their internal power each,
   and need more of them for the same delay: about 0.7 mW less. The skew
   bar of 0.6 ns on the kit-update ECO (0.566 ns in release 1.2) limits how
   far the sizes can go.
4. The spare taps' 59 buffers (1.36 mW) stop with their gates, and the 158
   spare flip-flops keep only their data-pin and leakage share (0.80 mW to
   about 0.15): 2.0 mW. In release 1.2's metal-only ECO the seven spare
   flip-flops used are in clusters 1 and 7 (pclk, no tap) and 8, 12 and 13,
   all on the centre tap, which holds 104 of the 152 clk spare flip-flops;
   that tap's gate is turned on, so the metal-only ECO keeps the saving of
   the other taps only, unless the centre tap is split: 1.5 mW assumes a
   split into taps of about 16 flip-flops.
5. Combinational power is 9.84 mW (10.66 mW in the ECOs) and 3.11 mW of it
   are the top level's repair and hold buffers; downsizing on paths with
   setup slack, kept within slew, capacitance and hold, is put at 5% of it,
   and at 1.0 mW in the ECOs, where the kit update's resizing added 0.82 mW
   of combinational power.
6. Hold buffers added at sign-off extraction in the base: a few dozen small
   buffers.

Measures 1, 3 and 4 alone are expected to save 11.7 mW against the 7.44 mW
needed, and each of the five has a derivation from the measured figures, so
the set reaches the target on all three designs with margin for estimates
that fall short. The largest uncertainty is in measure 2 (share of flagged
samples, the bypass's cost) and measure 3 (buffer count of a tree from
smaller buffers within the skew bar).
