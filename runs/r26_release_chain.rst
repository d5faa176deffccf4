.. ============================================================================
.. r26_release_chain.rst  Release 1.3 chain with --record in a working build
.. ============================================================================

=========================================================
r26 Release 1.3 chain with --record in a working build
=========================================================

r26 ran the whole chain of release 1.3 from commit 98c4b94: a fresh
worktree of that commit with an empty build folder, ``make signoff
FLOW_THREADS=8 SIGNOFF_ARGS=--record``. It built the frozen flow (23:14 to
23:44 UTC on 25 December), the closing stage (23:44 to 00:05), then signed
off the frozen design while the kit-update ECO and the metal-only ECO were
built, and signed off the ECO and the metal-only ECO one after the other. It
ended with exit status 0 at 01:55:37 on 26 December UTC (2 h 41 min wall time). With --record the
record check writes each design's figures to runs/signoff.csv and is not
judged; the file that it wrote is committed with this record, and the
release run judges against it.

1 Sign-off
==========

From the sign-off command (each line of the three runs passed; the full
lists are in the run's log)::

    minnow_im
    PASS  power        4 of 4 items passed, 339 s
    PASS  slack        36 of 36 items passed, 88 s
    PASS  drc          3 of 3 items passed, 2104 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 82 s
    SIGNOFF PASS minnow_im: 30 passed; not applicable: frozen, rebuilt, levels, record

    minnow_im_eco
    PASS  frozen       4 of 4 items passed, 174 s
    PASS  power        4 of 4 items passed, 376 s
    PASS  drc          3 of 3 items passed, 1915 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS minnow_im_eco: 31 passed; not applicable: rebuilt, levels, record

    minnow_im_metal
    PASS  frozen       4 of 4 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  power        4 of 4 items passed, 517 s
    PASS  drc          3 of 3 items passed, 1929 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS minnow_im_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The power goals passed on all three designs: 54.25 mW against 67.0 mW
(frozen), 55.25 mW against 68.1 mW (kit-update ECO) and 55.98 mW against
68.1 mW (metal-only ECO).

2 The project's checks
======================

``make signoff`` ran the project's checks after each sign-off (scan shift of
each chain, four-state simulations of the RTL and the netlist, clock report,
floorplan, net pins, fanout, spares; on the ECOs also kit update, banned
cells and frozen SRAMs). Every one printed PASS and none failed.

The four-state simulation of the RTL printed 1,276 Icarus assertion messages
(im_excise.sv lines 170 to 173, every cycle of the run) and still passed,
since the script judges the outputs and does not read assertion messages.
The assertions check that a stage's side-path enable is on whenever its
cell is raised; the enable is the raise tag ANDed with the advance, so the
check is a tautology once the tags are known. In the four-state run no cell
is sent, the unreset raise tags stay unknown, and Icarus fails an immediate
assertion whose expression is unknown. This is listed as a weakness of the
script, which should read assertion messages; it was not changed for this
release.

3 Power
=======

Power by group from the sign-off figures (workload run, func mode, typical
corner, extracted parasitics; the configurations set no [power] table, so
these are the defaults):

================= ======= ======= ======= ======= ======= =======
Group (mW)        r21     r26     r21 ECO r26 ECO r21 met r26 met
================= ======= ======= ======= ======= ======= =======
clock             20.037  12.266  20.279  12.472  20.285  12.954
sequential        23.100  18.609  23.320  18.796  23.319  19.033
combinational      9.839   7.824  10.655   8.428  10.658   8.429
macro (8 SRAMs)   21.461  15.555  21.464  15.557  21.477  15.567
leakage            0.154   0.153   0.154   0.153   0.154   0.153
total             74.436  54.255  75.718  55.254  75.738  55.983
goal                      67.0            68.1            68.1
================= ======= ======= ======= ======= ======= =======

Against release 1.2 that is 27.1% less on the frozen design, 27.0% on the
kit-update ECO and 26.1% on the metal-only ECO. Power by unit and by clock
part is in runs/r26/ (``scripts/power_measure.py`` on each database and its
sign-off run). On the frozen design, against r22's measure of r21: SRAMs
21.46 to 15.56 mW, excision and rescale 10.62 to 7.45, row statistics and
sorter 3.23 to 2.02, clock tree 20.04 to 12.28, spares 0.80 to 0.03; the
input and output buffers (7.08 mW) and the top level's repair and hold
buffers (3.31 mW) are as before.

4 Clock tree
============

Insertion and skew at each corner from the project's clock report (spare
gates taken as open), on each design's own extraction:

========== ====================== ====================== ======================
Corner     minnow_im              minnow_im_eco          minnow_im_metal
========== ====================== ====================== ======================
slow       2.483 ns, skew 0.401   2.506 ns, skew 0.408   2.507 ns, skew 0.408
typical    1.587 ns, skew 0.248   1.597 ns, skew 0.245   1.597 ns, skew 0.245
fast       1.092 ns, skew 0.174   1.107 ns, skew 0.180   1.107 ns, skew 0.180
========== ====================== ====================== ======================

The limits are 2.7 ns and 0.6 ns at the slow corner. The sign-off command's
own figures are clock latency 2.230 ns and skew 0.382 ns (frozen), 2.256 ns
and 0.389 ns (ECO), 2.256 ns and 0.389 ns (metal-only ECO).

5 Timing and layout
===================

================================== ========= ========= ========= =========
Figure                             minnow_im ECO       metal     r21 frozen
================================== ========= ========= ========= =========
setup slack, worst (ns)            +0.605    +0.301    +0.300    +0.643
hold slack, worst (ns)             +0.057    +0.045    +0.045    +0.0065
placed cells                       43,289    43,458    43,458    41,382
cell area (um2)                    765,321   776,284   776,284   766,626
utilization (%)                    54.92     55.13     55.13     -
static drop, VDD (%)               0.074     0.084     0.084     0.101
================================== ========= ========= ========= =========

The closing stage found hold +0.069 ns at the fast corner on the frozen
flow's routed database (its own report, flow SDC, extracted parasitics), so
its repair added no cell; it took every wire off and routed again, with 0
violations after three antenna rounds, which brought the slow corner's
insertion from 2.569 to 2.483 ns and skew from 0.506 to 0.401 ns. The
kit-update ECO resized 7,984 cells, added 17 and rerouted 25,422 nets. The
metal-only ECO used the same kinds of spares as release 1.2 and routed only
its touched nets: 38 spares used, 112 nets routed again, 66 clusters still
hold every kind, 84.27% of cells within 150 um of one.

Layout pictures: r26_final.png (frozen), r26_eco.png (kit-update ECO) and
r26_metal.png (metal-only ECO).

6 Open
======

- The release run (a clean checkout of the commit that holds this record's
  runs/signoff.csv, without --record) is the next step; r26 is not the
  release.
- The base's power recovery runs after global route, not after routing on
  extraction (design review P13).
- The weaknesses of r25's record section 5 stand (mutant draw of seed 1,
  stage1_target_margin[2] with seed 3, the statistics read term).
