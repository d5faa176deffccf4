.. ============================================================================
.. r30_bench_row_sweep.rst  Sign-off of release 1.3.2 with the row sweep
.. ============================================================================

===============================================================
r30 Sign-off of release 1.3.2 with rst_n swept over a row
===============================================================

Commit ff6d0ed, cloned afresh into /work/r30 (beside the locked limits, so
that the lock check is judged) with an empty build folder under /var/cache,
``make signoff FLOW_THREADS=8`` without --record, so that the record check
compares every main figure with runs/signoff.csv (r29's). It started at
14:02:32 UTC on 27 December and ended with exit status 0 at 17:05:32 UTC
(3 h 03 min; CI and a gate-level run of the new bench on the synthesis
netlist ran beside it). The RTL is release 1.3.2's; only the bench and the
release 1.2 test patch changed.

1 Test
======

The clk_reset run of the bench ends with a sweep of rst_n over each clk cycle
of a statistics row. A row of S takes 65 clk cycles (specification, section
3.3), and the sorter gives one floor for each row. Each of the 65 points
sends a config_a segment under set config_b, in which every row is raised,
and asserts rst_n (16 clk cycles) 260 + offset clk cycles after input cell
4032 is taken; the next point starts after the release with the stream side
idle. Each point's segment delivers rows 0 and 1 before its rst_n (165 to
228 cells over the sweep), and two whole segments follow the sweep; every
delivered cell is compared with the model. The sweep checks its own plan:
rows 0 and 1 out before each rst_n, each point delivering the same number of
cells as the point before or one more, and no cut segment delivered.

A floor-read register that kept its value through rst_n would push a floor
that no row started once rst_n is released, and each later row would take the
floor of the row before it. runs/r30/sorter_fault_bench.txt holds the ends of
the logs, summarised here:

====================================== ======================================
RTL (bench)                            clk_reset
====================================== ======================================
ff6d0ed                                BENCH PASS, 2.9 s
ff6d0ed, im_sorter.sv line 128         ``[840875000] %Error:
without read_aligned's reset           im_cube_ctrl.sv:428: Assertion
(frozen and release 1.2 benches)       failed`` (rows_outstanding <= 4)
the same, assertions off               output mismatch at cell 0 of the
                                       segment after the 14th point's
                                       rst_n (840,992.5 ns), then the input
                                       stops
====================================== ======================================

Each of the sweep's three checks was seen to fail on a bench variant that
changes one line: a start of 120 cycles (27 cells out before rst_n), a step
of two cycles per point, and a start of 4,300 cycles (the segment delivered
before its rst_n). The faulty runs fail just after the 14th point's rst_n
(273 cycles after input cell 4032), so that rst_n is taken to fall in the
cycle where read_aligned is 1; read_aligned itself was not probed. Which
point it is follows from the start of 260 cycles and is not a figure of the
design.

2 Layout
========

The netlist and every database are those of r29: the DEF files of the four
databases have r29's checksums::

    3e590d47cf75e0b892827b4a7364c71b  flow/results/ihp-sg13g2/minnow_im/base/6_final.def
    0ed27b4405430893baa6aa93b035e6da  close/eco_final.def
    900e541e47a01a9eb4c1e1ece38dc8dc  eco/eco_final.def
    7c908e6892f456a4a9e0da6dd463181d  metal/metal_final.def

``make picture`` on r30's metal-only database writes a file equal byte for
byte to runs/r29_metal.png (md5 97fe4ba05c1755b5865d875c1591d2a5), which is
doc/layout.png; r29's pictures stand for this run.

3 Sign-off
==========

From the three sign-offs (lock and record judged)::

    minnow_im
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  gatesim      22 of 22 items passed, 542 s
    PASS  mutants      2 of 2 items passed, 589 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=54.354 period_ns=10 setup_slack_ns=0.38375 hold_slack_ns=0.03769 ...
    SIGNOFF PASS minnow_im: 31 passed; not applicable: frozen, rebuilt, levels

    minnow_im_eco
    figures: ... power_mw=55.334 period_ns=10 setup_slack_ns=0.16829 hold_slack_ns=0.061734 ...
    SIGNOFF PASS minnow_im_eco: 32 passed; not applicable: rebuilt, levels

    minnow_im_metal
    figures: ... power_mw=55.71 period_ns=10 setup_slack_ns=0.16825 hold_slack_ns=0.061799 ...
    SIGNOFF PASS minnow_im_metal: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals r29's. gatesim ran every bench run, the new sweep
included, on the synthesis and the final netlists from three random starts
and from all ones (22 items on minnow_im and minnow_im_eco, 24 on
minnow_im_metal with its 12 runs). Coverage is 99.46 % of lines and 99.33 % of
branches (release 1.2: 99.48 % and 99.37 %); the default mutant draw catches
30 of 30 and 17 of 20 in control logic (18 of 20 on the release 1.2 RTL), as
in r29. Every own check passed on each database (scan shift, four-state
simulations, clock report with slow insertion 2.589 / 2.638 / 2.638 ns and
skew 0.505 / 0.537 / 0.537 ns, floorplan, net pins, fanout, spares, kit
update, banned cells, frozen SRAMs).

The views were not built again: the databases are r29's, from which they
were built.
