.. ============================================================================
.. r21_release.rst  Release run 1.2 with the record check judged in the run
.. ============================================================================

===========================================================
r21 Release run 1.2 with the record check judged in the run
===========================================================

Commit 54ee5ae, cloned afresh into an empty build folder, ``make signoff
FLOW_THREADS=8`` with no ``SIGNOFF_ARGS``, so that the sign-off command
compares each design's figures with runs/signoff.csv instead of writing
them. It started at 14:13:51 UTC and ended with exit status 0 at 16:42:53 UTC
(2 h 29 min wall time). 54ee5ae adds to r20's commit 863a264 only the r20
record, the run table, the README and the figures that r20 wrote to
runs/signoff.csv; its scripts are those of r18 to r20. ``make views``,
``make views-eco`` and ``make views-metal`` then ran in the same clone. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of 54ee5ae in
824 s while the run's flow ran.

1 Sign-off
==========

From the sign-off command::

    minnow_im
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.6663e+05 wire_length_um=3.4676e+06 power_mw=74.436 period_ns=10 setup_slack_ns=0.64287 hold_slack_ns=0.006528 timed_endpoints=32297 exceptions=10 excepted_endpoints=630 max_delays_ns=10
    SIGNOFF PASS minnow_im: 31 passed; not applicable: frozen, rebuilt, levels

    minnow_im_eco
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.8177e+05 wire_length_um=3.4749e+06 power_mw=75.718 period_ns=10 setup_slack_ns=0.68114 hold_slack_ns=0.075689 timed_endpoints=32297 exceptions=10 excepted_endpoints=630 max_delays_ns=10
    SIGNOFF PASS minnow_im_eco: 32 passed; not applicable: rebuilt, levels

    minnow_im_metal
    PASS  frozen       4 of 4 items passed, 163 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_segment_cycles=4172 synth_cells=32850 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.8177e+05 wire_length_um=3.4849e+06 power_mw=75.738 period_ns=10 setup_slack_ns=0.68114 hold_slack_ns=0.075677 timed_endpoints=32315 exceptions=10 excepted_endpoints=634 max_delays_ns=10
    SIGNOFF PASS minnow_im_metal: 31 passed; not applicable: rebuilt, levels, faults

Every check of the three sign-offs passed, the record check included, and
every figure equals r20's (and so r18's and r19's).

2 The project's checks
======================

``make signoff`` ran the project's checks after each sign-off, and all
passed. Their 30 result lines (scan shift of each chain, four-state
simulations, clock report at each corner, floorplan, net pins, fanout,
spares, kit update, banned cells, frozen SRAMs) are the same, line for line,
as r20's, given in section 3 of its record; among them::

    slow   skew        0.502 ns          (frozen design)
    slow   skew        0.566 ns          (kit-update ECO and metal-only ECO)
    check_spares: 37 used spares         (metal-only ECO)
    check_spares: 40710 cells, 85.36% within 150 um of a cluster that holds every kind unused

3 Comparison with r20
=====================

The DEF files of the three databases (6_final.def, eco_final.def,
metal_final.def) have the same MD5 sums as r20's, which are those of r18 and
r19. The figures of the three sign-offs are r20's to the last digit printed,
and the frozen check of the metal-only ECO again gave cells added, removed,
resized and moved 0 and its four items with 0 changes. Against r20 the
verdict lines differ only in the record check, now judged (16 items each),
and so in the count of passed checks (31, 32 and 31 for 30, 31 and 30).

4 Views
=======

``make views``, ``make views-eco`` and ``make views-metal`` built the three
sets from r21's databases (16:43:59 to 16:57:41 UTC), each Liberty model in
a session of its own corner. The read-back reports end::

    frozen  0 rows more than 0.050 ns apart, 0 arcs missing
    eco     0 rows more than 0.050 ns apart, 0 arcs missing
    metal   0 rows more than 0.050 ns apart, 0 arcs missing

The three read-back reports, LEFs, Verilog netlists and the Liberty models
of all three corners are byte for byte those built from r20.

5 Layout
========

The layout pictures drawn from r21's three databases by
scripts/layout_picture.py are byte for byte those of r18 and r19, shown in
the r18 and r19 records and at the head of the README.
