.. ============================================================================
.. r27_release.rst  Release run 1.3 with the record check judged in the run
.. ============================================================================

===========================================================
r27 Release run 1.3 with the record check judged in the run
===========================================================

Commit 973b777, cloned afresh into an empty build folder, ``make signoff
FLOW_THREADS=8`` with no ``SIGNOFF_ARGS``, so that the sign-off command
compares each design's figures with runs/signoff.csv instead of writing
them. It started at 01:57:00 UTC on 26 December and ended with exit status
0 at 04:38:58 UTC (2 h 42 min wall time). 973b777 adds to r26's commit 98c4b94
only the r26 record, the run table, the README and the figures that r26
wrote to runs/signoff.csv; its scripts are those of r26. ``make views``,
``make views-eco`` and ``make views-metal`` then ran in the same clone. CI
(``.ci/run`` with an empty HOME, env -i) passed on a clean clone of 973b777
in 12 min (01:57 to 02:09 UTC) while the run's flow ran.

1 Sign-off
==========

From the sign-off command::

    minnow_im
    PASS  power        4 of 4 items passed, 430 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_segment_cycles=4172 synth_cells=32991 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.6532e+05 wire_length_um=3.4987e+06 power_mw=54.255 period_ns=10 setup_slack_ns=0.60477 hold_slack_ns=0.056978 timed_endpoints=32797 exceptions=10 excepted_endpoints=630 max_delays_ns=10
    SIGNOFF PASS minnow_im: 31 passed; not applicable: frozen, rebuilt, levels

    minnow_im_eco
    PASS  frozen       4 of 4 items passed, 169 s
    PASS  power        4 of 4 items passed, 360 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_segment_cycles=4172 synth_cells=32991 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.7628e+05 wire_length_um=3.526e+06 power_mw=55.254 period_ns=10 setup_slack_ns=0.30051 hold_slack_ns=0.045081 timed_endpoints=32797 exceptions=10 excepted_endpoints=630 max_delays_ns=10
    SIGNOFF PASS minnow_im_eco: 32 passed; not applicable: rebuilt, levels

    minnow_im_metal
    PASS  frozen       4 of 4 items passed, 164 s
    PASS  power        4 of 4 items passed, 450 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_segment_cycles=4172 synth_cells=33075 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.7628e+05 wire_length_um=3.5361e+06 power_mw=55.983 period_ns=10 setup_slack_ns=0.30042 hold_slack_ns=0.045111 timed_endpoints=32889 exceptions=10 excepted_endpoints=634 max_delays_ns=10
    SIGNOFF PASS minnow_im_metal: 31 passed; not applicable: rebuilt, levels, faults

Every check of the three sign-offs passed, the record check and the power
goals included (the goals check judges power_mw against 67.0, 68.1 and
68.1 mW). The full check lists are in the run's log; each check that r26
passed passed here too.

2 The project's checks
======================

``make signoff`` ran the project's checks after each sign-off, and all
passed. Their 156 result lines (scan shift of each chain, four-state
simulations, clock report at each corner, floorplan, net pins, fanout,
spares, kit update, banned cells, frozen SRAMs) are the same, line for line,
as r26's (section 4 of its record gives the clock figures); among them::

    slow   insertion   2.483 ns, skew 0.401 ns   (frozen design)
    slow   insertion   2.506 ns, skew 0.408 ns   (kit-update ECO)
    slow   insertion   2.507 ns, skew 0.408 ns   (metal-only ECO)
    check_spares: 38 used spares                 (metal-only ECO)
    check_spares: 42352 cells, 84.27% within 150 um of a cluster that holds every kind unused

The four-state simulation of the RTL printed the same Icarus assertion
messages as in r26 (its record, section 2) and passed, since the script
judges the outputs only; the README lists this weakness.

3 Comparison with r26
=====================

The DEF files of the four databases (the flow's 6_final.def and the
closing stage's, the ECO's and the metal-only ECO's eco_final.def and
metal_final.def) have the same MD5 sums as r26's. Of the figures in the
three report.json files (87, 92 and 92), every one equals r26's but
rtl_simulation_s, the bench's run time. Against r26 the verdict lines differ
only in the record check, now judged (16 items each), and so in the count of
passed checks (31, 32 and 31 for 30, 31 and 30). The layout pictures drawn
from r27's three databases are byte for byte r26's.

4 Views
=======

``make views``, ``make views-eco`` and ``make views-metal`` built the three
sets from r27's databases (04:05:54 to 04:20:46 UTC, while the metal-only
ECO's sign-off ran; they write only build/views), each Liberty model in a
session of its own corner. The read-back reports end::

    frozen  0 rows more than 0.050 ns apart, 0 arcs missing
    eco     0 rows more than 0.050 ns apart, 0 arcs missing
    metal   0 rows more than 0.050 ns apart, 0 arcs missing

The largest model-to-flat difference is 5 ps in each set, and the written
SDC files match the mode SDCs to 0.1 ps. The read-back reports, LEFs,
netlists and Liberty models are byte for byte those built from r26; the
SPEF files differ only in their date line. The insertion and port figures
of the integration notes, section 7, are these views'.

5 Power, clock and layout
=========================

The power by group and by unit, the insertion and skew at each corner of each
design and the layout pictures are those of r26 (its record, sections 3 to 5,
runs/r26/, r26_final.png, r26_eco.png, r26_metal.png), since every figure and
every DEF file of r27 is r26's. Power against the goals:

================= ========= ========= ========= =========
Design            r21 (1.2) r27 (1.3) goal      change
================= ========= ========= ========= =========
minnow_im         74.44 mW  54.26 mW  67.0 mW   -27.1%
minnow_im_eco     75.72 mW  55.25 mW  68.1 mW   -27.0%
minnow_im_metal   75.74 mW  55.98 mW  68.1 mW   -26.1%
================= ========= ========= ========= =========

6 Bench runs on the gated side path
===================================

The locked bench's workload run passes on the RTL and on the three final
netlists (bench and gatesim checks above). Its raised rows, as
``model/gen_cases.py`` prints them when it writes the vectors (run again on
26 December with the committed model), are 10, 11, 24, 26, 35, 46, 50, 57;
8, 11, 13, 29, 39; 2, 6, 9, 17 to 19, 23, 29, 37, 52, 53, 56; and 0, 11, 16,
20, 40 in its four segments. Each segment thus has raised rows followed by
unraised ones, and each ends on row 63, which is not raised, so the run
covers a segment that ends on an unraised row (specification, section 15.3).
