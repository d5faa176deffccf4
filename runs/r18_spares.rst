.. ============================================================================
.. r18_spares.rst  Spare cells in the frozen design and its ECO
.. ============================================================================

=================================================
r18 Spare cells in the frozen design and its ECO
=================================================

r18 built the frozen design with spare cells and took it through the
kit-update ECO, both at 8 threads in one build folder, from the working tree
that commit 10b722c holds (the flow scripts of the run are those of 10b722c;
the run was not made from a clean checkout). The frozen design and the ECO
were then signed off one after the other with ``make signoff-frozen`` and
``make signoff-eco``.

1 Changes since r17
===================

flow/spares.tcl places 79 spare clusters on a staggered lattice after global
placement, before the scan stitch and the clock tree (specification, section
13). Each holds two sg13g2_sdfbbp_1, two sg13g2_mux2_1, one each of NAND2,
NOR2, inv_2, XOR2, A21OI, buf_2 and an antenna diode, and three tie cells. The
spare flip-flops of the three clusters nearest the APB logic are on pclk, all
others on clk, and every spare flip-flop is stitched into the chains. The
stitch's sweep of unloaded buffers skips dont_touch cells, and the clock tree
gives the spare flip-flops of each region their own tap. scan_mode is buffered
at its pin and reaches its far pins through a trunk of 14 sg13g2_buf_4.

Three attempts led there, each with a cause found before the next:

=================== ===================================================== ==========================
Attempt             What was seen                                         Fix
=================== ===================================================== ==========================
Spares on the       slow skew 0.579 ns in the frozen design and 0.649 ns  spare flip-flops on a tap
register tap        at the ECO's start on the updated kit (limit 0.6),    of their own in each
                    because the spare flip-flops widened the centre       region
                    register subtree from 0.25 to 0.34 ns
Supplies joined at  grid failed: "1896 supply pins are on no net of       global_connect in
detailed placement  their kind", the 948 dont_touch spare gates and ties  spares.tcl before the
                    of 79 clusters, since a held cell takes no new        hold is set
                    connection
Both fixes          every check passes (below)
=================== ===================================================== ==========================

2 Frozen design
===============

From the sign-off command (``signoff run signoff/minnow_im.toml``)::

    PASS  equiv        6 of 6 items passed, 53 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 198 s
    PASS  grid         7 of 7 items passed, 225 s
    PASS  lvs          10 of 10 items passed, 884 s
    PASS  routing      6 of 6 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1918 s
    PASS  faults       7 of 7 items passed, 74 s
    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 7.6663e+05, recorded as 7.4409e+05 (within 1.49e+04)
            fail excepted_endpoints: 630, recorded as 618 (within 0.02)
            fail power_mw: 74.436, recorded as 71.996 (within 1.44)
    figures: ... cell_area_um2=7.6663e+05 wire_length_um=3.4676e+06 power_mw=74.436 period_ns=10 setup_slack_ns=0.64287 hold_slack_ns=0.006528 timed_endpoints=32297 exceptions=10 excepted_endpoints=630
    SIGNOFF FAIL minnow_im (not signed off): 30 passed; failed: record

Every other check passed. The record check compares with runs/signoff.csv,
which held r17's figures. The spares moved three of them by more than 2%, as
expected: 22,539 um2 of cells, 2.44 mW of power (the clock tree now draws
20.04 mW of the 74.44 mW), and 12 more excepted endpoints. The figures were
recorded again afterwards with ``--record`` on the checks that give them.

From the project's checks (``make check-final``)::

    scan_shift_sim: 6233 scan flops, +length0=156 +length1=868 ... +length7=869
    scan_shift_sim: PASS
    xprop_sim: PASS                      (RTL and the routed netlist)
    slow   insertion   2.325 ns
    slow   skew        0.502 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: 40935 nets, largest fanout 8 without diodes (limit 8), 247 antenna diodes left out
    check_spares: 869 spares in 79 clusters, 2.10% of 41382 placed cells; 79 clusters hold every kind unused
    check_spares: PASS

3 Cost of the spares
====================

The cost is compared with r17 in the following table.

======================== ======= ======= =============================================
Figure                   r17     r18     Difference
======================== ======= ======= =============================================
Placed cells             40,274  41,382  +1,108 (869 spares, 237 ties, scan_mode tree)
Cell area (um2)          744,087 766,626 +22,539 (+3.0%)
Power, typical (mW)      71.996  74.436  +2.44
Leakage, typical (mW)    0.155   0.154   no change
Decaps                   178,698 176,969 -1,729
Setup, func slow (ns)    +0.656  +0.643  -0.013
Hold, fast (ns)          +0.041  +0.0065 -0.035
clk insertion, slow (ns) 2.328   2.325   -0.003
clk skew, slow (ns)      0.476   0.502   +0.026
IR drop, VDD             0.102%  0.101%  -0.001 points
IR drop, VSS             0.070%  0.075%  +0.005 points
======================== ======= ======= =============================================

The hold margin at the fast corner fell to +0.0065 ns, on scan hops from
out_data to spare_data in u_out_buffer, not on spare cells. The flow repairs
hold to 0.1 ns on global-route estimates, and these endpoints lost the rest to
extraction, as in r17. It passes, with no margin left.

4 Kit-update ECO
================

The ECO kept every spare with its name, master, place and orientation; seven
spare flip-flops went from FIRM to PLACED in its route stage, at the same
place. Its own report on the updated kit::

    Mode func (constraints/minnow_im_func.sdc), parasitics eco_final
    Corner  setup WNS  setup TNS  hold WNS  hold TNS   slew   cap  fanout
    slow        0.681      0.000     0.282     0.000      0     0       0
    typ         2.201      0.000     0.165     0.000      0     0       0
    fast        2.512      0.000     0.076     0.000      0     0       0
    slow   insertion   2.449 ns
    slow   skew        0.566 ns

From the sign-off command (``signoff run signoff/minnow_im_eco.toml``)::

    PASS  equiv        6 of 6 items passed, 86 s
    PASS  frozen       4 of 4 items passed, 198 s
    PASS  lvs          10 of 10 items passed, 947 s
    PASS  routing      7 of 7 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 2105 s
    PASS  faults       3 of 3 items passed, 18 s
    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 7.8177e+05, recorded as 7.59e+05 (within 1.52e+04)
            fail excepted_endpoints: 630, recorded as 618 (within 0.02)
            fail power_mw: 75.718, recorded as 73.263 (within 1.47)
    figures: ... cell_area_um2=7.8177e+05 wire_length_um=3.4749e+06 power_mw=75.718 setup_slack_ns=0.68114 hold_slack_ns=0.075689 timed_endpoints=32297 excepted_endpoints=630
    SIGNOFF FAIL minnow_im_eco (not signed off): 31 passed; failed: record

As for the frozen design, every check but record passed, and the three
figures were recorded again. The ECO replaced the banned cells (6,996 resized,
25 added, 2,652 moved, 24,601 nets rerouted) and left every spare in place.
The project's checks on its database (``make check-final-eco``) all passed::

    scan_shift_sim: PASS
    xprop_sim: PASS
    slow   insertion   2.449 ns
    slow   skew        0.566 ns
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: PASS
    check_spares: 869 spares in 79 clusters, 2.08% of 41816 placed cells; 79 clusters hold every kind unused
    check_spares: 40710 cells, 100.00% within 150 um of a cluster that holds every kind unused
    check_spares: PASS
    check_banned: PASS 239927 instances, none of the 12 banned cells
    check_sram_frozen: PASS 8 SRAMs at their frozen place and orientation

The skew of 0.566 ns at slow (sign-off's clock_skew_ns 0.539 ns) is within the
0.6 ns limit but 0.147 ns above r17's 0.419 ns. IR drop is 0.099% on VDD and
0.062% on VSS at 75.7 mW.

5 Layout
========

.. image:: r18_final.png

.. image:: r18_eco.png

6 Not run
=========

The run was not a clean checkout, so it is not the release run of release
1.2. The views were not rebuilt from it.
