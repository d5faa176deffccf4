.. ============================================================================
.. r06_tree_and_stitch.rst  Tuned tree, stitching after regions, repair
.. ============================================================================

=============================================================
r06 Tuned tree, stitching after the regions, repair after CTS
=============================================================

Commit bdb281a, cloned afresh, ``make finish FLOW_THREADS=8`` (about 32
minutes), then ``signoff run --only function,logic,timing,layout,lvs,project``
and ``make check-final``. DRC was started in a run of its own.

1 Changes since r05
===================

- The tree hook gives each part of a gated net that spans two channels its own
  buf_16 run under the trunk rule, and hangs the clock gates straight on the
  tap buffers. In r04 one such net routed at 2.6 times its estimated length
  and set the padding target for every branch.
- The chains are stitched after the bank regions move the bank registers.
- repair_design runs after the tree, since the hook moves the clock gates.

2 Result
========

The table compares r05 and r06 (sign-off command, extracted parasitics).

================================== ================ ================
Figure                             r05              r06
================================== ================ ================
Setup slack, func, slow (ns)       -0.534           +0.198
Hold slack, worst (ns)             +0.029           +0.011
Clock insertion, slow (ns)         2.710            2.275
Clock skew, slow (ns)              0.612            0.469
Mean clock arrival, slow (ns)      2.390            1.995
Port skew (ns)                     0.289            0.158
Hold buffers (tree, route)         -                21, 72
Slew misses (pins)                 95               67
Capacitance misses (pins)          73               64
Fanout misses (pins)               5                5
Nets with partial parasitics       1                0
Power (mW)                         72.9             71.2
Static IR drop                     0.091%           0.110%
Placed cells                       40,967           39,674
================================== ================ ================

The sign-off command ended with::

    SIGNOFF FAIL minnow_im (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels; not run: drc

The record check failed only because this clone predates the commit of
``runs/signoff.csv``. The own checks all passed::

    scan_shift_sim: PASS
    xprop_sim: PASS
    slow   insertion   2.275 ns  g_bank[2].u_bank/read_data[0]$_DFF_P_/CLK
    slow   skew        0.469 ns
    clock_report: PASS
    check_floorplan: all checks passed

3 Remaining misses
==================

The electrical misses moved from the scan-data nets to the write-data nets::

    fail capacitance/func/slow_1p08V_125C: 64 pins over; worst u_in_buffer/write_data_west[96]$_DFF_P_/Q 524.5 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 67 pins over; worst g_bank[0].u_bank/din_falling[96]$_DFF_P_/D 3.35 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_out_buffer/head_clk_east0_2_1_net/X 16 (at most 8)

Each write-data copy drives both banks of its column, about 1 mm of wire,
which the flow's estimate puts under the limit: long nets extract at 1.7 to
2.6 times their estimated capacitance. repair_design now keeps 40% of the
limits in hand (r07). The five fanout misses are the roots of tree-builder
subtrees under split gated nets, and stay open.
The layout picture of this run is ``r06_final.png``.
