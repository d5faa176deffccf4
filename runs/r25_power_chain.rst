.. ============================================================================
.. r25_power_chain.rst  First chain of release 1.3 with every power measure
.. ============================================================================

=======================================================
r25 First chain of release 1.3 with every power measure
=======================================================

r25 is the first run of the whole chain with the four power measures in
place: statistics reads on odd range bins suppressed (specification 15.2),
the excision side path gated and the rescale bypassed (15.3), the clock tree
for power and the spare gates (15.4), and recovery after global route and in
the kit-update ECO (15.5). It ran in a working build from commit 72dd7ae:
``make finish FLOW_THREADS=8`` (19:14 to 19:52 UTC), then ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record`` (19:53 to 21:03 UTC). With --record
the record check writes the figures and is not judged.

1 Results
=========

From the sign-off command::

    minnow_im
    FAIL  slack        34 of 36 items passed, 93 s
            fail hold/func/fast_1p32V_m40C: -0.024559 ns (at least 0), u_out_buffer/out_data[2]$_DFF_P_/Q to g_bank[2].u_bank/read_data[46]$_DFF_P_/SCD; 1 of 12973 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.024559 ns (at least 0), ...; 5 of 18885 endpoints miss, by 0.08532 ns in all
    PASS  power        4 of 4 items passed, 327 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR faults       6 of 7 items passed, 83 s
            error input_count_reset: the command fails without the fault: .../rtl/im_excise.sv:398: error: the type of the variable 'gain' doesn't match the context type.
    SIGNOFF FAIL minnow_im (not signed off): 28 passed; failed: slack, faults; not applicable: frozen, rebuilt, levels, record

    minnow_im_eco
    FAIL  electrical   17 of 19 items passed, 100 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_in_buffer/write_data_east[18]$_DFF_P_/Q 317.3 fF (at most 300)
    SIGNOFF FAIL minnow_im_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record

    minnow_im_metal
    SIGNOFF FAIL minnow_im_metal: no database (the ECO's final report stopped the chain before the metal-only ECO)

Both power goals that were judged passed: 54.74 mW against 67.0 mW on the
frozen design and 55.53 mW against 68.1 mW on the kit-update ECO. DRC, LVS,
equivalence, the bench on the netlists, coverage and the default mutant draw
passed on the frozen design, and every check but electrical on the ECO.

The misses and their fixes, all committed after this run:

- Hold at the fast corner missed by 0.025 ns on scan hops from u_out_buffer
  to the banks' capture registers. The flow repairs hold to 0.1 ns on
  global-route estimates. The closing stage (``flow/close.mk``) now runs the
  ECO's extraction, repair and routing scripts on the routed database with
  the kit as installed, and its database is the frozen design. On r25's
  database its repair, on extracted parasitics, took the worst hold at the
  fast corner from -0.025 to +0.052 ns (estimates on changed nets) with 46
  sg13g2_buf_1 and 5 sg13g2_buf_8.
- Icarus could not build the excision RTL, whose check-only copy of the
  stage 4 gains was assigned as a whole array, so the four-state simulation
  and its planted fault failed. The copy is now assigned element by element.
- The own clock report found 152 sinks without a clk arrival: the spare
  flip-flops behind their closed gates. It now takes the spare gates as
  open, so that the spares count in insertion and skew. The same failure
  stopped the ECO's final report, and with it the metal-only ECO.
- In the ECO, the power recovery ran after the repair of limits on
  extracted nets, and three write-data nets of u_in_buffer ended over 300 fF.
  The recovery now comes first.

2 Power
=======

The table gives power by group from the sign-off figures. runs/r25/ has
power by unit and clock part of the frozen design.

================= ======= ======= ======= =======
Group (mW)        r21     r25     r21 ECO r25 ECO
================= ======= ======= ======= =======
clock             20.037  12.592  20.279  12.736
sequential        23.100  18.710  23.320  18.837
combinational      9.839   7.889  10.655   8.405
macro (8 SRAMs)   21.461  15.553  21.464  15.556
leakage            0.154   0.153   0.154   0.153
total             74.436  54.744  75.718  55.534
goal                      67.0            68.1
================= ======= ======= ======= =======

By unit, against r22's measure of r21: the SRAMs fell from 21.46 to 15.55 mW
(reads 0.3594 to 0.2696 a cycle, as predicted), excision and rescale from
10.62 to 7.45 mW, row statistics and sorter from 3.23 to 2.01 mW, the clock
tree from 20.04 to 12.60 mW, and the spares from 0.80 to 0.03 mW. The input
and output buffers (7.16 mW) and the top level's repair and hold buffers
(3.38 mW) are as before.

3 Clock tree
============

Insertion and skew at each corner, from the own clock report (spare gates
taken as open). The frozen design's figures use the flow's extraction, the
ECO's its own at the updated kit.

========== ====================== ======================
Corner     minnow_im              minnow_im_eco
========== ====================== ======================
slow       2.581 ns, skew 0.522   2.540 ns, skew 0.406
typical    1.743 ns, skew 0.410   1.647 ns, skew 0.293
fast       1.264 ns, skew 0.333   1.136 ns, skew 0.210
========== ====================== ======================

With the closing stage's extraction (the sign-off's rules), the frozen
design's slow corner reads 2.667 ns and 0.564 ns. The insertion is 0.26 ns
higher than release 1.2's (2.325 ns): the latest branch is now rescale unit
0's stage gate, whose registers reach into the east0 channel. The limits are
2.7 ns and 0.6 ns. The sign-off command's own figures are clock latency
2.285 ns and skew 0.537 ns (frozen), 2.281 ns and 0.386 ns (ECO).

4 Timing
========

================================== ========= ========= ========= =========
Figure (ns)                        r21       r25       r21 ECO   r25 ECO
================================== ========= ========= ========= =========
setup slack, worst                 +0.643    +0.470    +0.681    +0.451
hold slack, worst                  +0.0065   -0.0246   +0.076    +0.067
================================== ========= ========= ========= =========

5 Function
==========

Coverage and mutant draws on the release 1.3 RTL and its release 1.2 copy
are in runs/r25/mutants.txt. The default draw and seeds 2 and 3 pass on both.
Seed 1 misses the functional bar with 25 of 30 on both, as it does on the
release 1.2 RTL (54ee5ae). The only survivor that the change brought into a
draw is stage1_target_margin[2] stuck at 0 (seed 3), whose register line
changed; the bench uses no TARGET_MARGIN with bit 2 set near the flag limit.
A stuck-on mutant of the new statistics read term, if drawn, would add only
SRAM reads that no output uses; the set-aside analysis did not finish on
such a case (bank ren_falling, seed 2), so it would survive.

6 After the chain
=================

The fixes were tried on r25's databases; the chain has not been run again
with them.

Metal-only ECO. ``make metal`` in r25's build (21:05 to 21:16 UTC) on the
ECO database. The patch took the same kinds of spares as in release 1.2; its
first clk spare flip-flop (spare_12_flop0) moved the enable of
clk_spare_gate_centre_0 from scan_en to its high tie, and the other four clk
spares used sit under the same gate. Three routing sessions took 544 s and
left 0 violations. ``signoff run signoff/minnow_im_metal.toml`` on design,
bench, equiv, frozen, structure, slack, constrained, clocks, electrical,
power and gatesim, after ``make release-1.2-synth``::

    PASS  frozen       4 of 4 items passed, 51 s
    PASS  slack        36 of 36 items passed, 91 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  power        4 of 4 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 18 s
    PASS  gatesim      24 of 24 items passed, 702 s
    FAIL  electrical   17 of 19 items passed (the three ECO nets over 300 fF, inherited)

It drew 55.91 mW against its goal of 68.1 mW, with setup +0.451 ns and hold
+0.066 ns.

Closing stage on r25's frozen database (``make build/close/eco_final.odb``
in a build holding r25's flow results):

============================================ ========== ========= =============
Attempt                                      Setup (ns) Hold (ns) Limits
============================================ ========== ========= =============
recovery and hold repair, wires kept         -          -         -
recovery and hold repair, every wire off     -0.059     +0.059    2 slew, 7 cap
hold repair only, every wire off             +0.440     +0.045    none
============================================ ========== ========= =============

The first attempt stopped with a crash in the resizer, in a callback of the
global router, at its first resize. The figures are the stage's own report
after its route, at the slow corner for setup and the fast one for hold. The third attempt added 45
sg13g2_buf_1, routed with 0 violations in 1,036 s, and gave clk insertion
2.548 ns and skew 0.480 ns at the slow corner. ``signoff run`` on its
database (bench, parasitics, corners, electrical, slack, power, clocks,
constrained)::

    PASS  electrical   19 of 19 items passed, 74 s
    PASS  slack        36 of 36 items passed, 74 s
    PASS  power        4 of 4 items passed, 117 s
    figures: power_mw=54.595 setup_slack_ns=0.43958 hold_slack_ns=0.044517

Kit-update ECO from the closing stage's database (``make eco-report`` in the
same build). With the recovery ahead of the extracted-limit repair, one
register was still taken down in size on a placement estimate:
u_in_buffer/write_data_east[24] went to sg13g2_sdfrbpq_1, and after the
route and three antenna diodes its net took 341 fF against 300 (sign-off
electrical check). With registers held during the recovery (committed with
this record), the ECO resized 383 cells, added 11 sg13g2_buf_2, routed with
0 violations in 872 s, and its own report gave setup +0.256 ns, hold
+0.076 ns and no slew or capacitance miss, with clk insertion 2.577 ns and
skew 0.422 ns at the slow corner.
``signoff run signoff/minnow_im_eco.toml`` on bench, electrical, slack,
frozen, clocks, constrained and power::

    PASS  electrical   19 of 19 items passed, 50 s
    PASS  slack        36 of 36 items passed, 50 s
    PASS  frozen       4 of 4 items passed, 52 s
    PASS  power        4 of 4 items passed, 110 s
    figures: power_mw=55.568 setup_slack_ns=0.25571 hold_slack_ns=0.063749

These trials leave every miss of r25 answered on its own databases. The
chain itself, with the closing stage ahead of the ECO and the metal-only
ECO, has not been run again, and no release 1.3 database is signed off.
