.. ============================================================================
.. r07_repair_margins.rst  Repair margins against the electrical misses
.. ============================================================================

=================================================
r07 Repair margins against the electrical misses
=================================================

Commit b5147d3, cloned afresh, ``make finish FLOW_THREADS=8`` (about 37
minutes), then ``signoff run --only timing,layout --record`` and
``make clock-report``. The function, logic and deck checks were not run on
this layout; r06 passed them on the same RTL (DRC in r05).

1 Change
========

repair_design keeps 40% of the slew and capacitance limits in hand
(CAP_MARGIN, SLEW_MARGIN), because long nets extract at 1.7 to 2.6 times the
capacitance that the flow's estimates give them.

2 Result
========

The table compares r06 and r07 (sign-off command, extracted parasitics).

================================== ================ ================
Figure                             r06              r07
================================== ================ ================
Setup slack, func, slow (ns)       +0.198           +0.911
Setup slack, shift, slow (ns)      +8.648           +8.560
Hold slack, worst (ns)             +0.011           +0.024
Clock insertion, slow (ns)         2.275            2.199
Clock skew, slow (ns)              0.469            0.426
Hold buffers (tree, route)         21, 72           9, 48
Slew misses (pins)                 67               0
Capacitance misses (pins)          64               1 (304.1 fF)
Fanout misses (pins)               5                5
Scan inputs without a buffer       0                6
Nets with partial parasitics       0                1
Power (mW)                         71.2             71.2
Static IR drop                     0.110%           0.097%
Placed cells                       39,674           39,851
================================== ================ ================

From the sign-off command::

    SIGNOFF FAIL minnow_im (not signed off): 13 passed; failed: parasitics, electrical, record; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[4], scan_in[5] and 1 more
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[2].u_bank/din_falling[71]$_DFF_P_/Q 304.1 fF (at most 300)
    fail slow_1p08V_125C: 1 of 39961 loaded nets have no or partial parasitics (unrouted or open?): u_out_buffer/net11795

The record check failed only on pending rows that no longer fail (slew and
record itself), which were removed afterwards.

3 Open
======

- The scan inputs reach the first flop of their chain with no buffer. The
  chains are stitched at the resize step, and the port buffering that the
  flow does before it finds the scan inputs unloaded. The stitch script
  should add an input buffer, as it does for the scan outputs.
- One bank flop output is 4 fF over its limit, and five clock subtree roots
  drive 16 loads.
- u_out_buffer/net11795 (a buffered net with nine loads) has partial
  parasitics in r05 and r07 but not in r06; the routing check finds no open.

The layout picture of this run is ``r07_final.png``.
