.. ============================================================================
.. r23_clock_power.rst  Clock tree for power on the release 1.2 function
.. ============================================================================

====================================================
r23 Clock tree for power on the release 1.2 function
====================================================

r23 is the frozen flow with the clock tree changes of specification section
15.4 and the power recovery after global route (section 15.5), on RTL whose
function is release 1.2's. Its only RTL change was the log-magnitude unit's
per-stage gates (commit e930579), enabled as the removed excision log gate
was. It was run from the flow branch at commit cd4a9ee, ``make finish
FLOW_THREADS=8`` into an empty build folder (18:27 to 18:55 UTC), then
``signoff run signoff/minnow_im.toml`` (18:57 to 19:43 UTC).

1 Tree experiments at placement
===============================

The tree step was run alone on r21's placement while the tree was changed.
Spread is that of the sinks' arrivals at the slow corner with placement
parasitics after balancing, as the tree hook prints it.

======================================================== ============ ==========
Change                                                   Sinks (ns)   Pads
======================================================== ============ ==========
r21 as built (tree builder with buf_4, buf_8, buf_16)    2.074-2.431  445 buf_8
Tree builder without buf_16, pads of buf_2 at 0.10 ns    2.456-2.862  755
Pads of buf_2 at 0.14 ns                                 2.123-2.620  508
Last pad of each chain of the driver's master, 0.12 ns   2.051-2.514  482
buf_16 allowed again                                     2.077-2.430  416
Leaf buffers sized to their span                         2.077-2.460  425
Branch ending past the tree's latest keeps its leaves    2.077-2.430  402
======================================================== ============ ==========

Without sg13g2_buf_16 the tree builder's own buffers cut 31% of the tree's
internal energy, but the two widest branches (u_in_buffer/pop_clk_centre and
the centre registers' tap) spread 0.04 to 0.07 ns further, which the skew bar
of the kit-update ECO cannot take. Sizing only the leaf buffers to their
span, and restoring the leaves of any branch that would end past the tree's
latest sink, cut the internal energy of the gated part by 39% and of the
ungated part by 47% with the spread unchanged.

On the placement of this run's own RTL the spread first came out at 1.988 to
2.514 ns: pop_clk_centre alone spread over 0.456 ns, with 18 registers from
x = 787 to 1,980 um under one subtree. Splitting a gated net's centre
registers at a gap of more than 400 um into two runs took the whole tree to
2.322 to 2.514 ns. r23's own flow was started before that change and built
its tree with the 0.53 ns spread; the sign-off skew below is that tree's.

2 Sign-off
==========

From the sign-off command::

    FAIL  constrained  17 of 19 items passed, 532 s
            fail endpoints/func: 86 endpoints are unconstrained: g_bank[0].u_bank/read_data[43]$_DFF_P_/SCD, ...
            fail endpoints/shift: 86 endpoints are unconstrained: ...
    PASS  power        4 of 4 items passed, 1030 s
    SIGNOFF FAIL minnow_im (not signed off): 29 passed; failed: constrained, record; not applicable: frozen, rebuilt, levels

The spare gates of this run had their enable pin on a low tie and their test
pin on scan_en. The timer takes a gate whose enable pin is constant 0 as a
stopped clock in every mode, whatever its test pin, so the spare flip-flops
and the 86 scan cells after them were untimed in shift mode as well. Commit
d5ff2a5 puts scan_en on the enable pin and the tie on the test pin, which is
the same function. The record check failed because the figures changed; it is
renewed by the chain run with --record. Every other check passed, DRC and LVS
included.

3 Power
=======

The table compares r21 (release 1.2) with r23, from the sign-off figures.
runs/r23/measure_minnow_im.txt has r23's power by unit and clock part.

================= ======== ======== =========
Group (mW)        r21      r23      Change
================= ======== ======== =========
clock             20.037   13.939   -6.098
sequential        23.100   22.003   -1.097
combinational      9.839   10.083   +0.244
macro             21.461   21.459   -0.002
leakage            0.154    0.154    0.000
total             74.436   67.484   -6.952
================= ======== ======== =========

Of the clock tree's 13.95 mW, the gated part draws 10.78 mW (20.04 mW with
the ungated part in r21), the ungated part 2.82 mW and the 525 balancing
pads 1.43 mW (445 pads, 2.23 mW in r21). The spare taps and the 158 spare
flip-flops draw 0.035 mW in all (2.16 mW in r21). Combinational power rose by
0.24 mW with the 16 gates of the log-magnitude units and the extra enable
logic; the recovery after global route resized 1,186 cells.

4 Timing
========

================================== ======== ========
Figure (ns)                        r21      r23
================================== ======== ========
setup slack, worst mode and corner +0.643   +0.428
hold slack, worst mode and corner  +0.0065  +0.0752
clock latency, clk, slow           2.071    2.124
clock skew, sign-off figure        0.504    0.485
port skew, sign-off figure         0.297    0.340
================================== ======== ========

Setup is 0.215 ns lower, because the recovery took cells down in size on
paths with more than 0.2 ns of slack at global route. Hold at the fast
corner is +0.075 ns, against +0.0065 ns in release 1.2.

.. image:: r23_final.png
