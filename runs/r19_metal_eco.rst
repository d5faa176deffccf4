.. ============================================================================
.. r19_metal_eco.rst  Release 1.2 by a metal-only ECO
.. ============================================================================

===================================
r19 Release 1.2 by a metal-only ECO
===================================

r19 made the release 1.2 change on r18's kit-update database with ``make
metal metal-report`` (8 threads), from the scripts of commit 8c2b2cb, in r18's
build folder, and signed it off with ``make signoff-metal``. The reference of
equivalence is the release 1.2 RTL, patched into build/release_1_2 and
synthesised by ``make release-1.2-synth`` as the flow synthesises rtl/.

1 Patch
=======

eco/metal_1_patch.tcl reconnects 36 spares in 11 clusters and renames the Q
nets of the seven spare flip-flops after the registers that they stand for.
Each function, the spare that took it and the farthest load of its output
(scan chain aside) are given in the following table, from
reports/metal_1_patch.rpt.

======================================== ================ ========
Function                                 Spare            Reach um
======================================== ================ ========
paddr[4] and paddr[3], inverted          spare_1_nand0    1.9
paddr[7:5] zero and paddr[4:3] set       spare_1_nor0     7.9
paddr[2:0] zero                          spare_2_nor0     235.0
address 0x18, inverted                   spare_1_a21oi0   306.3
CONTROL write                            spare_7_nor0     301.7
staged EXCISE, set by presetn            spare_1_flop1    325.0
staged EXCISE load                       spare_1_mux1     10.8
EXCISE read term                         spare_2_a21oi0   242.0
prdata[0] select                         spare_1_mux0     93.2
pslverr cleared at 0x18                  spare_2_mux0     195.7
EXCISE holding register                  spare_7_flop1    299.6
EXCISE holding load                      spare_7_mux1     10.8
EXCISE on clk, set by rst_n              spare_12_flop0   564.6
EXCISE capture                           spare_12_mux0    10.8
queue write pointer                      spare_13_flop0   309.5
write pointer toggle                     spare_13_xor0    8.3
queue read pointer                       spare_13_flop1   307.2
read pointer toggle                      spare_14_xor0    246.4
queue entry 0                            spare_12_flop1   328.8
entry 0 write, inverted                  spare_12_nand0   22.0
entry 0 load                             spare_12_mux1    10.8
queue entry 1                            spare_8_flop1    236.3
entry 1 write, inverted                  spare_8_a21oi0   12.2
entry 1 load                             spare_8_mux1     10.8
queue head                               spare_7_mux0     315.8
EXCISE head repeater 1                   spare_13_buf0    561.8
EXCISE head repeater 2                   spare_32_buf0    314.2
EXCISE head repeater 3                   spare_38_buf0    388.0
flag 0 gated                             spare_38_mux0    202.1
flag 0 gated, inverted                   spare_38_nand0   127.5
flag 1 gated                             spare_38_mux1    212.1
flag 1 gated, inverted                   spare_38_a21oi0  114.9
flag 2 gated                             spare_44_mux1    112.0
flag 2 gated, inverted                   spare_44_nand0   80.2
flag 3 gated                             spare_49_mux0    312.6
flag 3 gated, inverted                   spare_49_a21oi0  146.6
======================================== ================ ========

Each stage 3 flag had 8 select loads, moved to the gated flag or its
inverse. The patch left no gate without a load, so no base gate was left
over. The route joined one more spare, spare_8_diode0, to
u_row_stats/cell_first_of_segment.

2 Route
=======

eco/metal_2_route.tcl routed the touched nets beside the held wires of every
other net, in four sessions, from reports/metal_2_route.rpt::

    Session 1: 90 nets routed (0 freed), 41066 held: 12 s
    Detailed route: 181 s, 9 violations
      7 held nets freed: next session
    Session 2: 97 nets routed (7 freed), 41059 held: 12 s
    Detailed route: 164 s, 2 violations
      2 held nets freed: next session
    Session 3: 99 nets routed (9 freed), 41057 held: 12 s
    Detailed route: 143 s, 0 violations
    Antenna violations on routed nets: 1
      spare_8_diode0 joined to u_row_stats/cell_first_of_segment, 4.8 um from an input
    Session 4: 99 nets routed (9 freed), 41057 held: 13 s
    Antenna violations: 0
    Routing violations: 0
    Result against eco_final.odb: cells added 0, removed 0, resized 0, moved 0
    Nets          same   differ
    touched          0       97
    freed            4        5
    other        41081        0

The nine freed nets (eight in u_excise and net13386) held Metal2
beside pins that patch nets had to reach; four of them were routed back to
the same wires. 41,081 untouched nets kept their wires exactly.

3 Timing
========

The ECO's report on the updated kit, with the route's extraction::

    Mode func (constraints/minnow_im_func.sdc), parasitics metal_final
    Corner  setup WNS  setup TNS  hold WNS  hold TNS   slew   cap  fanout
    slow        0.681      0.000     0.282     0.000      0     0       0
    typ         2.200      0.000     0.165     0.000      0     0       0
    fast        2.511      0.000     0.076     0.000      0     0       0

The worst paths through the 64 touched signal nets (report_checks -through
each, setup at slow and hold at fast) are given in the following table.

================================= ============ ==========================================
Net                               Slack (ns)   Endpoint
================================= ============ ==========================================
net6430 (stage3_flag[3]), setup   +3.89        u_excise/count_flagged_samples[14]/D
eco_excise_head, setup            +4.36        u_excise/stage4_gain[0][5]/D
eco_select_flag_0, hold           +0.38        u_excise/flag_delayed[1][0]/D
net11 (apb_pwdata[0]), hold       +0.15        u_apb_regs/staged_ref_floor[0]/D
eco_staged_excise_next, hold      +0.19        spare_1_flop1/D
eco_config_excise_next, hold      +0.22        spare_12_flop0/D
================================= ============ ==========================================

4 Attempts
==========

Four runs of the ECO stages failed before this one, each on a cause that the
next fixed:

====================================== ============================================= ==================================
Run                                    Tool's line                                   Fix
====================================== ============================================= ==================================
Patch on a placed database             ``[ERROR ODB-0370] Attempt to disconnect      dont_touch lifted for the edit
                                       term A of dont_touch instance spare_1_nand0`` and set again
Route, spare diode                     ``[ERROR ODB-0369] Attempt to connect iterm   the same for the diode
                                       of dont_touch instance spare_32_diode0``
Route, renamed Q nets                  ``metal_2_route: FAIL 7 changed nets are      old names kept in the touched list
                                       missing from touched_nets.txt``
Sign-off of the routed patch           ``fail fanout/func/slow_1p08V_125C: 3 pins    reset from the leaf of its tree
                                       over; worst place9654/X 9 (at most 8)`` and   with a free load; paddr[2:0] = 0
                                       ``u_apb_regs/_196_/Y 9`` in shift             from a spare NOR2; fanout check
====================================== ============================================= ==================================

A ``make views-metal`` with the build folder named by another path ran the
route again, since its digests hashed file names, and it deleted
metal_final.odb under a running sign-off, which was stopped. The digests now
hash contents alone.

5 Sign-off
==========

From ``signoff run signoff/minnow_im_metal.toml``::

    PASS  equiv        6 of 6 items passed, 124 s
    PASS  electrical   19 of 19 items passed, 109 s
    PASS  slack        36 of 36 items passed, 113 s
    PASS  frozen       4 of 4 items passed, 192 s
    PASS  lvs          10 of 10 items passed, 997 s
    PASS  routing      7 of 7 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 2210 s
    N/A   faults       no [[fault]] is listed for this run
    figures: bench_segment_cycles=4172 synth_cells=32850 ... cell_area_um2=7.8177e+05 wire_length_um=3.4849e+06 power_mw=75.738 setup_slack_ns=0.68114 hold_slack_ns=0.075677 timed_endpoints=32315 excepted_endpoints=634
    SIGNOFF FAIL minnow_im_metal (not signed off): 30 passed; failed: record

record failed only because runs/signoff.csv had no row for minnow_im_metal
(``runs/signoff.csv has no row for minnow_im_metal: run once with
--record``). The figures were then recorded with ``signoff run
signoff/minnow_im_metal.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained,record
--record``, which wrote 14 figures. The sign-off gives cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 102 against eco_final.odb (the route's own
count is 97 touched and 5 freed nets that differ). IR drop is 0.099% on VDD
and 0.062% on VSS, clk insertion 2.449 ns and skew 0.566 ns at slow, as in
the kit-update ECO.

The project's checks (``make check-final-metal``) all passed::

    scan_shift_sim: PASS
    xprop_sim: PASS                      (release 1.2 RTL and the routed netlist)
    clock_report: PASS
    check_floorplan: all checks passed
    check_net_pins: PASS
    check_fanout: PASS
    check_banned: PASS 239927 instances, none of the 12 banned cells
    check_sram_frozen: PASS 8 SRAMs at their frozen place and orientation
    check_spares: 869 spares in 79 clusters, 2.08% of 41816 placed cells; 68 clusters hold every kind unused
    check_spares: 37 used spares
    check_spares: 40710 cells, 85.36% within 150 um of a cluster that holds every kind unused
    check_spares: PASS

6 Layout
========

.. image:: r19_metal.png
