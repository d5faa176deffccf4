.. ============================================================================
.. r04_frozen_rtl.rst  Routed run of the frozen RTL
.. ============================================================================

================================
r04 Routed run of the frozen RTL
================================

Commit f43409b (the RTL of the freeze, commit f63bea3, differs only in a
local wire of the top), ``make -f flow/flow.mk finish`` with 8 threads in
``build/flow4``.
Synthesis to GDS took about 35 minutes, 15 min 40 s of it in detailed
routing.

1 Changes since r03
===================

The run took four fixes from the r03 sign-off run. The bank SRAM controls lost
their reset (recovery miss), the input FIFO's write data got a copy for each
SRAM column (half-cycle setup miss of 0.64 ns to the east banks), the tree's
subtree buffers moved from every 250 um to every 150 um (fanout of 32 at
subtree roots), and the tree's nets no longer share their buffers' names.

2 Result
========

The table compares the flow's own figures of r03 and r04 (slow corner,
nominal extraction, 5% derate).

==================================== ============ ============
Figure                               r03          r04
==================================== ============ ============
Synthesized cells                    30,839       30,615
Routed standard cells                -            40,059
Hold buffers after the tree          157          208
Global route overflow                0            0
Detailed route violations            0            0
Antenna violations                   0            0
Final setup WNS (ns)                 -0.24        +0.15
Final setup TNS (ns)                 -0.61        0.00
Standard-cell area (um2)             652,446      740,397
==================================== ============ ============

The core outline of this netlist at 52% starting utilization and 1.5:1 is
2,805.12 x 1,867.32 um (die 2,825.28 x 1,890.00 um), from
``floorplan_size.txt``::

    Standard cell area after scan (um2)    612088
    Scan flip-flops                        6075
    Starting utilization                   0.52
    Core (um)                              2805.12 x 1867.32
    SRAM channel height (um)               260.74

RTL freeze is declared on this netlist, and the outline is fixed in
``flow/config.mk`` (FROZEN_CORE).

3 Clock tree after routing
==========================

``scripts/clock_report.tcl`` on the routed database with its extracted
parasitics (nominal extraction for every corner, 5% late derate)::

    slow   insertion   2.778 ns  u_out_buffer/spare_data[44]$_DFF_P_/CLK
    slow   skew        0.576 ns
    FAIL: slow: insertion 2.778 ns is over 2.7 ns
    typ    insertion   1.838 ns    skew 0.416 ns
    fast   insertion   1.304 ns    skew 0.309 ns

The tree step had estimated 2.43 ns for the latest sink, so the routed tree is
about 0.35 ns later than its estimate. Insertion misses the 2.7 ns limit by
0.08 ns and the frozen design's 2.5 ns aim by 0.28 ns; skew meets 0.6 ns with
24 ps to spare. Both stay open (``signoff/pending``) until the tree is tuned
against routed parasitics. 7,037 cells of the routed design are
sg13g2_buf_1 or sg13g2_inv_1, which the kit update bans; no delay cell is
used.

The layout picture of this run is ``r04_final.png``.
