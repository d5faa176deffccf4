.. ============================================================================
.. r29_release.rst  Release run 1.3.2: holding registers under presetn
.. ============================================================================

======================================================
r29 Release run 1.3.2: holding registers under presetn
======================================================

Commit f45f4fd, cloned afresh into /work/r29 (beside the locked limits, so
that the lock check is judged) with an empty build folder under /var/cache,
``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record``. It started at 20:31:19
UTC on 26 December and ended with exit status 2 at 23:27:47 UTC (2 h 56 min;
CI, a probe of the bench and the views ran beside it). The RTL change moves
the netlist, so every figure moves, and the run renewed runs/signoff.csv
(--record); the file committed with this record is the clone's. The exit
status comes from the metal-only ECO's patch, which stopped at an anchor
check (section 4); the three sign-offs passed.

1 The fault and the mend
========================

While presetn is low, im_cdc_handshake holds its pclk side in the state
"idle, automatic commit waiting" (config_request = 0, config_ack_sync = 0,
reset_pending = 1), so the enable of the pclk holding registers,
config_start & config_reload, was 1 and they took the reset values at every
pclk edge. A presetn that cut config_request after clk's synchroniser had
seen it let the holding registers change at the next pclk edge, and clk
captured them up to one clk cycle later: with clk at 100 MHz and pclk at
25.7 ns, 0.49 ns after the change. On silicon each held bit arrives after its
own path delay (up to the 10 ns that the SDC allows), so clk could take a mix
of the set in transfer and the reset values, and keep it until the reset
values arrived after the release. The release 1.2 patch loaded the EXCISE
holding bit with the same enable.

The enable is now config_load = presetn & config_start & config_reload. While
presetn is low the holding registers keep the set in transfer, which clk
captures whole or not at all. presetn lasts at least until clk has returned
to idle (specification 6.2: 4 pclk cycles against the 40 ns that clk needs),
so the automatic commit that follows starts with both sides idle and loads
the reset values at its own start. The release 1.2 patch loads the EXCISE
holding bit with config_load too. rst_n needed no change: the clk holding
registers load only when counts_start is 1, which rst_n holds at 0.

2 Check and test
================

An assertion in im_cdc_handshake, in a block that synthesis does not read,
copies the holding registers (with the EXCISE bit in the release 1.2 patch)
at the first clk edge that sees config_request high and compares them at the
capture. The copy is taken before the next pclk edge because pclk is slower
than clk. It holds while scan_mode is 0; scan_mode reaches the module for
that assertion alone.

The bench's ``+test=reset_sweep +reset=apb`` run now starts with a sweep of
presetn over each pclk cycle of a configuration transfer: 8 offsets after the
COMMIT write, 4 phases of the pclk cycle, 4 and 6 pclk cycles long (released
at a falling pclk edge, as the register side expects), each started from an
even and from an odd pclk cycle. A pclk edge falls about half a clk cycle
later against clk than the one before it, so one of the two starts has clk
capture after the next pclk edge. 128 points, about 120 us of simulated
time; after each, the staging registers must read the reset values and
COMMIT must fall.

====================================== ======================================
RTL (bench)                            reset_sweep, reset=apb
====================================== ======================================
b1a4427 with the check (frozen)        ``[209645000] %Error:
                                       im_cdc_handshake.sv:134: Assertion
                                       failed in
                                       minnow_im_tb.dut.u_cdc_handshake.holding_check``
b1a4427 with the check (release 1.2)   the same, im_cdc_handshake.sv:144
f45f4fd (both)                         BENCH PASS
====================================== ======================================

With Verilator's error limit raised, the frozen bench on the previous RTL
fails at 4 of the 128 points, all 1 pclk cycle after the COMMIT write (presetn
at 0 and 1/4 of the cycle, both lengths, odd start), which are the points
whose presetn falls between the request edge and the next pclk edge and whose
clk capture comes after that edge (runs/r29/previous_rtl_bench.txt). An
earlier form of the sweep with eight phases and no choice of start cycle
caught the fault in one build and missed it in the next, when a change of
its start time moved the clk phase; the choice of start cycle makes it
independent of that phase. The four-state simulations of both RTLs pass
(``make xprop-sim``, ``make xprop-sim-release``). Design, bench, coverage
and the default mutant draw of the frozen configuration passed on the
sources of d6b5a7e before the chain, with the same three control survivors
as before; the chain's sign-offs repeat them (section 4).

3 Netlist and layout
====================

Synthesis gives 33,032 cells (32,991 in r28). im_cdc_handshake grows by
7.3 um2; im_excise, whose RTL did not change, maps to 55,078 um2 against
54,797 um2, since ABC's choices move with any change of the design that it
reads. Placement, the tree and the routes are new. At global route the flow
reported no overflow (Metal2 31 %, Metal3 35 % of the resources used) and no
setup miss; detailed routing ended with 0 violations and 0 antenna
violations. The closing stage found nothing to repair before its route
(hold +0.072 ns at the fast corner on the flow SDC) and routed every net
again with 0 violations. The pictures are runs/r29_final.png (frozen
design), r29_eco.png and r29_metal.png (doc/layout.png).

========================== ============ ============ ============ ============
Figure (sign-off command)  r28 frozen   r29 frozen   r28 metal    r29 metal
========================== ============ ============ ============ ============
Power, workload, typical   54.26 mW     54.35 mW     55.98 mW     55.71 mW
Setup, func, slow          +0.605 ns    +0.384 ns    +0.300 ns    +0.168 ns
Hold, fast                 +0.057 ns    +0.038 ns    +0.045 ns    +0.062 ns
Placed cells               43,289       43,398       43,458       43,620
Cell area                  765,321 um2  765,802 um2  776,284 um2  777,405 um2
Static drop, VDD           0.074 %      0.154 %      0.084 %      0.086 %
clk insertion, slow (own)  2.483 ns     2.589 ns     2.507 ns     2.638 ns
clk skew, slow (own)       0.401 ns     0.505 ns     0.408 ns     0.537 ns
========================== ============ ============ ============ ============

The worst paths of r29: setup on the frozen design from an SRAM's read data
into its bank's read register (g_bank[2], +0.384 ns); on the ECOs the
half-cycle path from u_in_buffer's write data to a bank's falling-edge
register (+0.168 ns). Hold on the frozen design is a scan hop in the shift
mode, spare_9_flop0 into a partial-sum register of rescale unit 0
(+0.038 ns); on the ECOs from u_out_buffer's spare_data into a rescale result
register (+0.062 ns). The frozen design's VDD drop peaks at a clock buffer of
the excision stage 4 tree near the east SRAMs (1.84 mV). The decap cells
give 6.741 nF on the frozen design and 6.699 nF on the ECOs, counted as in
section 11.1 of the specification (r28's databases: 6.744 and 6.705 nF).

DEF files of the four databases::

    3e590d47cf75e0b892827b4a7364c71b  flow/results/ihp-sg13g2/minnow_im/base/6_final.def
    0ed27b4405430893baa6aa93b035e6da  close/eco_final.def
    900e541e47a01a9eb4c1e1ece38dc8dc  eco/eco_final.def
    7c908e6892f456a4a9e0da6dd463181d  metal/metal_final.def

4 Sign-off
==========

The frozen design's sign-off and the kit-update ECO ran side by side. The
metal-only ECO's patch then stopped::

    [ERROR FLW-0901] metal_1_patch: anchor net u_cdc_handshake/config_load where u_cdc_handshake/_02_ was expected

The patch finds the holding gate by instance and checks the net on its
enable pin by name, so that a changed synthesis stops it. The RTL now names
that enable config_load, and the net carries that name; the net is the one
that the patched RTL's EXCISE holding bit loads with. 6fb18ef changes the
expected name alone. The clone was fast-forwarded to 6fb18ef (that file the
only change) and ``make metal metal-report FLOW_THREADS=8`` ran beside the
kit-update ECO's sign-off (22:23 to 22:32 UTC); the chain's own
``signoff-metal`` then found the database in place. The patch used 36 spares
(38 in r28) and routed only the touched nets.

From the three sign-offs (--record, so the record check is not judged)::

    minnow_im
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2075 s
    PASS  faults       9 of 9 items passed, 88 s
    figures: ... power_mw=54.354 period_ns=10 setup_slack_ns=0.38375 hold_slack_ns=0.03769 ...
    SIGNOFF PASS minnow_im: 30 passed; not applicable: frozen, rebuilt, levels, record

    minnow_im_eco
    PASS  lock         2 of 2 items passed, 0 s
    figures: ... power_mw=55.334 period_ns=10 setup_slack_ns=0.16829 hold_slack_ns=0.061734 ...
    SIGNOFF PASS minnow_im_eco: 31 passed; not applicable: rebuilt, levels, record

    minnow_im_metal
    PASS  lock         2 of 2 items passed, 0 s
    figures: ... power_mw=55.71 period_ns=10 setup_slack_ns=0.16825 hold_slack_ns=0.061799 ...
    SIGNOFF PASS minnow_im_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on each database: scan shift through all eight chains
(156 and 887 flops), four-state simulations of the RTL, the release 1.2 RTL
and the three netlists, the clock report, floorplan (starting utilization
52.26 %), net pins, fanout (largest 8), spares (869, 2.00 % of placed cells,
worst reach 135.9 um; 36 used on the metal-only ECO, 67 clusters still
holding every kind), kit update, banned cells and frozen SRAMs. Coverage of
the frozen bench is 99.46 % of lines and 99.33 % of branches; the default
mutant draw catches 30 of 30 and 17 of 20 in control logic (18 of 20 on the
release 1.2 RTL).

5 Views
=======

``make views``, ``make views-eco`` and ``make views-metal`` (FLOW_THREADS=4)
built the three sets from r29's databases in the same clone, 22:53 to 23:08
UTC, beside the metal-only ECO's sign-off. Each read-back report ends::

    frozen  0 rows more than 0.010 ns apart, 0 arcs missing
    eco     0 rows more than 0.010 ns apart, 0 arcs missing
    metal   0 rows more than 0.010 ns apart, 0 arcs missing

Every port row and the latest clock insertion agree within 6 ps
(apb_pready min at the slow corner is the largest, as in r28), and the SDC
files match the mode SDCs within 0.1 ps. runs/r29/views_metal_compare.rpt is
the metal-only ECO's report. Integration notes, sections 5, 7.2, 7.3 and
7.4, give r29's figures.

6 Documents
===========

Specification 6.3 says when each side loads its holding registers and that
the pclk ones never load while presetn is low; interface specification 10
gives the set in transfer whole or not at all; the RTL comment and the
crossing reasons of the three sign-off configurations say the same.
Specification 15.3 names the registers that the side-stage check compares
and says that those inside the log-magnitude units are not compared. The
README and the integration notes carry r29's figures; the decap figure of
the integration notes (6.83 nF, from r16) is replaced by r29's count.

7 Sign-off against the record
=============================

The chain's sign-offs ran with --record, so their record check was not
judged. The three configurations were signed off again, one after another,
from a clone of def32c6 (which commits r29's runs/signoff.csv) in /work
beside the locked limits, whose build folder is a link to r29's, so on the
same databases (23:37:59 to 01:14:14 UTC, ``signoff run
signoff/CONFIG.toml`` with no arguments)::

    minnow_im
    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 82 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS minnow_im: 31 passed; not applicable: frozen, rebuilt, levels

    minnow_im_eco
    SIGNOFF PASS minnow_im_eco: 32 passed; not applicable: rebuilt, levels

    minnow_im_metal
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS minnow_im_metal: 31 passed; not applicable: rebuilt, levels, faults

Their figures lines equal the chain's, figure for figure. CI passed on clean
clones of f45f4fd (20:35 to 20:50 UTC) and def32c6 (23:38 to 23:55 UTC).

8 Not run or not checked
========================

- The chain's sign-offs did not judge the record check (--record); the
  second sign-offs of section 7 did, on the same databases.
- The holding check relies on pclk being slower than clk (specification
  9.1), so that clk copies the holding registers before the next pclk edge.
  In the shift mode both run at 25 MHz, and the check is off there.
- The mend relies on the minimum presetn length of specification 6.2. A
  shorter presetn, which the specification does not allow, is not tested.
- The side-stage check does not compare the registers inside the
  log-magnitude units.
