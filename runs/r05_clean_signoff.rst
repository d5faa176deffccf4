.. ============================================================================
.. r05_clean_signoff.rst  make signoff from a clean checkout of the freeze
.. ============================================================================

================================================
r05 make signoff from a clean checkout (freeze)
================================================

Commit f63bea3 (RTL freeze), cloned afresh and run as
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8``: the flow from synthesis
to GDS, the sign-off command in both modes with every check, and the
project's own checks. The flow took about 35 minutes and the sign-off command
about 50, of which DRC took 37 (2,211 s with the extra rules).

1 Verdict
=========

The sign-off command ended with::

    SIGNOFF FAIL minnow_im (not signed off): 27 passed; failed: parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, record

Every function, logic and deck check passed: bench, coverage (99.4% of lines,
98.9% of branches), mutants (30 of 30, 17 of 20 in control logic), gate
simulation of the synthesized and the final netlist, equivalence, RTL match,
structure, crossings, DRC with the extra rules, LVS, antennas, routing, grid,
power and IR drop. The own checks gave::

    scan_shift_sim: PASS            (eight chains, 150 and 846 to 847 flops)
    xprop_sim: PASS
    check_floorplan: all checks passed
    slow   insertion   2.710 ns  g_bank[3].u_bank/read_data[95]$_DFF_P_/CLK
    slow   skew        0.612 ns
    clock_report: FAIL

2 Figures
=========

The table gives the main figures of the run from ``report.json``.

============================== ===========================================
Figure                         Value
============================== ===========================================
Setup slack, func, slow        -0.534 ns (2 of 12,832 endpoints)
Setup slack, func, typ / fast  +1.622 / +2.609 ns
Setup slack, shift, slow       +8.650 ns
Hold slack (worst, fast)       +0.029 ns
Clock latency (mean, slow)     2.390 ns
Port skew                      0.289 ns
Power (workload, typical)      72.9 mW, clock 18.5 mW, SRAMs 21.5 mW
Static IR drop                 1.09 mV (0.091%)
Placed cells                   40,967 (30,693 logic cells synthesized)
Utilization                    54.6% of the core
Wire length                    3.73 m, 297,078 vias
DRC, router violations         0, 0
============================== ===========================================

3 Misses and their causes
=========================

- slack: out_ready to the enables of two clock gates in u_out_buffer. The
  tree hook moves every gate among its flops, after the last repair_design,
  and one enable net was left 880 um long behind a sg13g2_nor2_1 (3.2 ns
  slew). repair_design now runs after the tree (commit 7b8592a).
- electrical: 95 scan-data pins over the slew limit (up to 3.76 ns) and 73
  bank flop outputs over 300 fF (up to 584 fF). The chains were stitched at
  global placement, before the bank registers were moved into their channels,
  so neighbours on a chain ended up far apart. Stitching now follows the
  region step (commit 7b8592a). Five clock subtree roots drive 16 loads
  against the kit's limit of 8.
- parasitics: one net of 41,111 (u_out_buffer/net11795, a buffered data net
  with nine loads) has partial parasitics. The routing check finds no open on
  it; the cause has not been found.
- Clock insertion 2.710 ns and skew 0.612 ns at the slow corner, both just
  over their limits, from the r04 tree.

The layout picture of this run is ``r05_final.png``. ``runs/signoff.csv`` holds
the figures that this run recorded.
