.. ============================================================================
.. r20_release.rst  Release run 1.2: frozen design, kit-update ECO, metal-only ECO
.. ============================================================================

============================================================================
r20 Release run 1.2: frozen design, kit-update ECO and metal-only ECO
============================================================================

Commit 863a264, cloned afresh into an empty build folder, ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record``, the command of r17. It started at
10:25:19 UTC and ended with exit status 0 at 13:17:14 UTC (2 h 52 min wall
time). Nothing that changes a build input landed between 863a264 and the
end of the run. ``make views``, ``make views-eco`` and ``make views-metal``
then ran in the same clone. The scripts of 863a264 are those of r18 and r19
(10b722c and 8c2b2cb); the commits between them changed records, documents
and runs/signoff.csv only.

The one command built the frozen design (flow 2,358 s), then ran its sign-off
beside the kit-update ECO, the release 1.2 synthesis and the metal-only ECO,
then the sign-offs of the kit-update ECO and of the metal-only ECO, one after
the other. After each sign-off it ran the project's checks on that database.

1 Sign-off
==========

Every check of the three sign-offs passed. From the sign-off command, the
slowest groups and the verdicts::

    minnow_im
    PASS  lvs          10 of 10 items passed, 1088 s
    PASS  routing      6 of 6 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 2749 s
    PASS  faults       7 of 7 items passed, 148 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.6663e+05 wire_length_um=3.4676e+06 power_mw=74.436 period_ns=10 setup_slack_ns=0.64287 hold_slack_ns=0.006528 timed_endpoints=32297 exceptions=10 excepted_endpoints=630 max_delays_ns=10
    SIGNOFF PASS minnow_im: 30 passed; not applicable: frozen, rebuilt, levels, record

    minnow_im_eco
    PASS  frozen       4 of 4 items passed, 216 s
    PASS  lvs          10 of 10 items passed, 929 s
    PASS  routing      7 of 7 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  faults       3 of 3 items passed, 16 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_segment_cycles=4172 synth_cells=32606 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.8177e+05 wire_length_um=3.4749e+06 power_mw=75.718 period_ns=10 setup_slack_ns=0.68114 hold_slack_ns=0.075689 timed_endpoints=32297 exceptions=10 excepted_endpoints=630 max_delays_ns=10
    SIGNOFF PASS minnow_im_eco: 31 passed; not applicable: rebuilt, levels, record

    minnow_im_metal
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  frozen       4 of 4 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 761 s
    PASS  lvs          10 of 10 items passed, 879 s
    PASS  routing      7 of 7 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 1997 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_segment_cycles=4172 synth_cells=32850 die_area_um2=5.3398e+06 core_area_um2=5.2381e+06 cell_area_um2=7.8177e+05 wire_length_um=3.4849e+06 power_mw=75.738 period_ns=10 setup_slack_ns=0.68114 hold_slack_ns=0.075677 timed_endpoints=32315 exceptions=10 excepted_endpoints=634 max_delays_ns=10
    SIGNOFF PASS minnow_im_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The metal-only ECO's frozen check against eco_final.odb gave base_layers,
pins, pin_order and outline with 0 changes, cells_added, cells_removed,
cells_resized and cells_moved 0, and nets_rerouted 102.

2 The record check
==================

With ``--record``, as in r17, the sign-off command writes the figures to
runs/signoff.csv and does not compare them, so the record check of all three
designs reads N/A above: the one run did not judge it. It was judged
afterwards on the release run's databases, in the same clone with
runs/signoff.csv as committed in 863a264, by the sign-off command without
``--record``::

    signoff run signoff/NAME.toml --only bench,size,placement,routing,power,slack,exceptions,constrained,record --out build/signoff_record/NAME

It passed for each design, 15 of 15 items, with every figure within 2% of
the committed row (a slack within 2% of the period)::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PARTIAL minnow_im (not signed off): 9 passed; not run: lock, design, ...
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PARTIAL minnow_im_eco (not signed off): 9 passed; not run: lock, design, ...
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PARTIAL minnow_im_metal (not signed off): 9 passed; not run: lock, design, ...

The other eight groups of each of these commands (bench, size, placement,
routing, power, slack, exceptions, constrained) passed as in the release run.
PARTIAL is the verdict of any run with ``--only``; the full verdicts are
those of section 1.

The renewed file that the release run wrote differs from 863a264 in the
frozen and kit-update rows only: setup and hold slack, timed endpoints and
wire length, which had not been renewed since r17 because r18's
``--record`` covered only the checks whose figures were more than 2% off.
The metal-only row is unchanged. The renewed file is committed with this
record.

3 The project's checks
======================

``make signoff`` ran the project's checks after each sign-off; all passed::

    frozen design (make check-final)
    scan_shift_sim: 6233 scan flops, +length0=156 +length1=868 ... +length7=869
    scan_shift_sim: PASS
    xprop_sim: PASS                      (RTL, then the routed netlist, 41390 cells)
    slow   insertion   2.325 ns  g_bank[2].u_bank/read_data[95]$_DFF_P_/CLK
    slow   skew        0.502 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: 40935 nets, largest fanout 8 without diodes (limit 8), 247 antenna diodes left out
    check_spares: 869 spares in 79 clusters, 2.10% of 41382 placed cells; 79 clusters hold every kind unused
    check_spares: 40276 cells, 100.00% within 150 um of a cluster that holds every kind unused
    check_spares: PASS

    kit-update ECO (eco stages and make check-final-eco)
    kit_update: PASS (written and checked, 0.6 s)
    scan_shift_sim: PASS
    xprop_sim: PASS                      (routed netlist, 41824 cells)
    slow   insertion   2.449 ns  g_bank[2].u_bank/read_data[76]$_DFF_P_/CLK
    slow   skew        0.566 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: 40960 nets, largest fanout 8 without diodes (limit 8), 651 antenna diodes left out
    check_spares: 869 spares in 79 clusters, 2.08% of 41816 placed cells; 79 clusters hold every kind unused
    check_spares: PASS
    check_banned: PASS 239927 instances, none of the 12 banned cells
    check_sram_frozen: PASS 8 SRAMs at their frozen place and orientation

    metal-only ECO (make check-final-metal)
    scan_shift_sim: PASS
    xprop_sim: PASS                      (release 1.2 RTL, then the routed netlist)
    slow   insertion   2.449 ns
    slow   skew        0.566 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: 40991 nets, largest fanout 8 without diodes (limit 8), 652 antenna diodes left out
    check_banned: PASS 239927 instances, none of the 12 banned cells
    check_sram_frozen: PASS 8 SRAMs at their frozen place and orientation
    check_spares: 869 spares in 79 clusters, 2.08% of 41816 placed cells; 68 clusters hold every kind unused
    check_spares: 37 used spares
    check_spares: 40710 cells, 85.36% within 150 um of a cluster that holds every kind unused
    check_spares: PASS

The metal-only ECO's route (reports/metal_2_route.rpt) matched r19 line for
line but for its times: 4 sessions, 97 touched and 9 freed nets routed,
cells added, removed, resized and moved 0, 41,081 other nets' wires the same,
0 routing and 0 antenna violations. Its timing report on the updated kit::

    Mode func (constraints/minnow_im_func.sdc), parasitics metal_final
    Corner  setup WNS  setup TNS  hold WNS  hold TNS   slew   cap  fanout
    slow        0.681      0.000     0.282     0.000      0     0       0
    typ         2.200      0.000     0.165     0.000      0     0       0
    fast        2.511      0.000     0.076     0.000      0     0       0

4 Comparison with r18 and r19
=============================

The DEF files of the three databases (6_final.def, eco_final.def,
metal_final.def) have the same MD5 sums as those of r18 and r19, and the
layout pictures drawn from the three databases by scripts/layout_picture.py
are byte for byte those of r18 and r19, shown below. Every figure of the
sign-off command and of the project's checks equals its r18 or r19 value:

================================= =================== =================== ===================
Figure                            Frozen r18 / r20    ECO r18 / r20       Metal r19 / r20
================================= =================== =================== ===================
Setup slack, slow (ns)            +0.643 / +0.643     +0.681 / +0.681     +0.681 / +0.681
Hold slack, fast (ns)             +0.0065 / +0.0065   +0.076 / +0.076     +0.076 / +0.076
Timed endpoints                   32,297 / 32,297     32,297 / 32,297     32,315 / 32,315
Cell area (um2)                   766,626 / 766,626   781,772 / 781,772   781,772 / 781,772
Wire length (um)                  3,467,620 (both)    3,474,860 (both)    3,484,900 (both)
Power, typical (mW)               74.436 / 74.436     75.718 / 75.718     75.738 / 75.738
IR drop, VDD                      0.101% / 0.101%     0.099% / 0.099%     0.099% / 0.099%
clk insertion, slow (ns)          2.325 / 2.325       2.449 / 2.449       2.449 / 2.449
clk skew, slow (ns)               0.502 / 0.502       0.566 / 0.566       0.566 / 0.566
Sign-off clock_skew_ns            0.504 / 0.504       0.539 / 0.539       0.539 / 0.539
Placed cells                      41,382 / 41,382     41,816 / 41,816     41,816 / 41,816
nets_rerouted                     n/a                 24,601 / 24,601     102 / 102
================================= =================== =================== ===================

The record check's N/A is the only verdict line that differs from r18 and
r19, where record failed on figures that were then renewed. The time of each
group differs, since the frozen design's sign-off ran beside the ECOs here.

5 Views
=======

``make views``, ``make views-eco`` and ``make views-metal`` built the three
sets from the release run's databases, each Liberty model in a session of its
own corner. The read-back reports (build/views/\*/compare.rpt) end::

    frozen  0 rows more than 0.050 ns apart, 0 arcs missing
    eco     0 rows more than 0.050 ns apart, 0 arcs missing
    metal   0 rows more than 0.050 ns apart, 0 arcs missing

The written SDCs matched the mode SDCs within 0.0000 ns on 726 port slacks
in each mode and corner. The three read-back reports, LEFs, Verilog netlists
and the slow and fast Liberty models are byte for byte those built from r18
and r19; the SPEF files differ in their date line alone.

6 Layout
========

The pictures of r18 and r19, byte for byte those of r20's databases: frozen
design, kit-update ECO, metal-only ECO.

.. image:: r18_final.png

.. image:: r18_eco.png

.. image:: r19_metal.png

7 Not run
=========

The strict antenna deck of the kit notes, the kit's density rules and metal
fill were not run, as in r17 (integration notes, section 7.5).

8 After this run
================

r21 repeated the release run from a clean clone of 54ee5ae, which holds this
record, without ``--record``, so that the record check is judged in the one
run (r21 record).
