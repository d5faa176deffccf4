.. ============================================================================
.. r28_release.rst  Release run 1.3.1: checks and views per corner
.. ============================================================================

==================================================
r28 Release run 1.3.1: checks and views per corner
==================================================

Commit 7a39203, cloned afresh into an empty build folder under
/var/cache, ``make signoff FLOW_THREADS=8`` with no ``SIGNOFF_ARGS``, so that
the record check is judged against runs/signoff.csv. It started at 15:01:55
UTC on 26 December and ended with exit status 2 at 18:40:58 UTC (3 h 39 min; the machine also ran
the experiments of section 3, a build of 96f64af, the views and CI).
The commit changes the RTL's assertions, the bench, the four-state
simulation script and the documents; the netlist and the layout are those of
release 1.3 (section 3). The frozen design's sign-off failed one fault
entry of this change, whose expected message was wrong, and was run again
from a96b3ac on the same databases (section 4). The views were built
afterwards in the same clone, fast-forwarded to a96b3ac, with the
per-corner scripts (section 5).

1 Assertions in the shift mode
==============================

In the shift mode scan_en opens every clock gate, so in the RTL every gated
register loads its D input in each cycle and FIFO counts, credits and queue
counts stop following the functional rules. Every assertion was evaluated at
every clk edge whatever the mode. Each one, in im_row_stats, im_cube_ctrl,
im_out_buffer, im_excise and the release 1.2 patch's queue checks, now holds
only while scan_mode is 0 (``assert (scan_mode || ...)``), which also covers
the capture cycles in which scan_en has fallen and the scanned-in state is
still arbitrary. scan_mode reaches the four modules as a port that only the
assertions read.

The bench's apb_reset run now takes ``+shift=2000``: from power-on both
clocks at 25 MHz, a reset with scan_mode = 1, 2,000 shift cycles with the
functional inputs quiet and scan_in random, 2,000 more with rst_n, presetn,
in_valid and out_ready moving and 15 single capture cycles among them, then
both resets with scan_mode falling while they are low, and the run's own
test in the functional mode (reset values, register map, four segments
against the model's vectors, COUNTS). Both benches use it, so they keep 11
and 12 runs.

============================ ===============================================
RTL                          apb_reset run with +shift=2000
============================ ===============================================
96f64af (release 1.3)        ``[46820000] %Error: im_row_stats.sv:244:
                             Assertion failed`` (1,160 quiet shift cycles);
                             with that check masked, ``[89100000]
                             im_cube_ctrl.sv:428`` (write_lead) in the first
                             capture cycle
7a39203                      BENCH PASS, both benches
============================ ===============================================

The previous RTL was run with the new bench, outside the repository. With
the new run, coverage of the frozen bench is 99.45 % of lines and 99.34 % of
branches (97.35 % before, the masked arms of im_cube_ctrl now reached), and
the default mutant draw catches 30 of 30 and 17 of 20 in control logic, the
same survivors as before (d9c4f45's RTL with this bench; the sign-off runs
of section 4 repeat both checks on 7a39203).

2 Side-stage check
==================

The old check asserted ``side_enable[n] || !tag`` under ``advance``, with
``side_enable`` defined as the tags AND advance, so it held for every design
and input. In the four-state simulation the unreset tags made it print 1,276
Icarus failures a run, which the script did not read. The new check records,
at each advance, the values that every side register should load from its
stage's inputs and whether a valid raised cell entered that stage, and at the
next advance asserts that the side registers hold them. It does not read
``side_enable``. Its registers stand in a block that synthesis does not read.

Two faults of the project's own were planted and run
(tests/faults, ``[[fault]]`` entries in the frozen design's configuration):

=========================== ================================ ===============================
Fault                       Previous RTL                     7a39203
=========================== ================================ ===============================
stage 3 side gate closed    no assertion message, output     ``im_excise.sv: Assertion
for row-first cells         mismatches only (workload cell   failed in
                            640)                             minnow_im_tb.dut.u_excise`` in
                                                             11 runs
assertion on an unreset     (script judged outputs only)     ``xprop_sim: FAIL 319
raise tag                                                    assertion failures``
=========================== ================================ ===============================

scripts/xprop_sim.sh now fails on any Icarus assertion message. On the RTL of
7a39203 the four-state simulation prints none.

3 Netlist unchanged
===================

ORFS reads the RTL with ``read_slang -D SYNTHESIS --ignore-assertions``, yet
the first form of the change (d9c4f45: the masks as new ``if`` conditions and
the check registers in plain RTL) synthesised to 30,448 cells against
release 1.3's 31,162, because each new signal or condition moves ABC's
choices. Synthesis runs of single edits on this machine showed which forms
leave the netlist alone:

============================================== ===================================
Edit on release 1.3's RTL                       1_2_yosys.v against release 1.3
============================================== ===================================
none (second run, 4 threads)                    identical
unused scan_mode ports, masks in the assertions identical but the port lists
check registers in plain RTL                    78,439 lines differ
old side block removed                          78,624 lines differ
old side block moved below stage 4              17,277 lines differ
final form (7a39203)                            identical but the port lists
============================================== ===================================

In the final form the side check keeps the old block's place and shape, its
registers are declared in a block that synthesis leaves out, and the
registers it reads are declared ahead of it. The run's 1_synth.odb,
2_floorplan.odb and placement databases are byte for byte those of a build
of 96f64af (release 1.3's scripts) made on this machine the same day
(``make close eco``, then the metal-only ECO, 13:50 to 16:15 UTC), and so
are the DEF files of its four databases::

    de97568893d23d0a72dca492d7a4b2d8  flow/results/ihp-sg13g2/minnow_im/base/6_final.def
    f9f67974fcd13a4391b37500872dae93  close/eco_final.def
    ab272069daf49ed55b63b9f3a8d60ee0  eco/eco_final.def
    0d488010b3418afb7dd865865357b3a6  metal/metal_final.def


4 Sign-off
==========

From the chain's three sign-offs::

    minnow_im
    PASS  drc          3 of 3 items passed, 2493 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  faults       8 of 9 items passed, 138 s
            fail side_gate_closed: the command exited with 2 and did not print "u_excise: 'assert' failed"
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL minnow_im (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels

    minnow_im_eco
    figures: ... power_mw=55.254 period_ns=10 setup_slack_ns=0.30051 hold_slack_ns=0.045081 ...
    SIGNOFF PASS minnow_im_eco: 31 passed; not applicable: lock, rebuilt, levels

    minnow_im_metal
    figures: ... power_mw=55.983 period_ns=10 setup_slack_ns=0.30042 hold_slack_ns=0.045111 ...
    SIGNOFF PASS minnow_im_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The new fault fired as intended: its bench run printed
``im_excise.sv:204: Assertion failed in minnow_im_tb.dut.u_excise.side_check``
in all 11 runs. The check's messages carry the scope of its named block,
which the expected message of the fault entry left out. a96b3ac names it,
and the faults check then passed 9 of 9 (``signoff run --only lock,faults``
into its own folder, 17:16 UTC). The frozen design's sign-off was run again,
whole, from a clone of a96b3ac whose build folder is a link to r28's, so on
the same databases::

    minnow_im (18:39:59 to 19:22:25 UTC)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2427 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 112 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_segment_cycles=4172 synth_cells=32991 ... power_mw=54.255 period_ns=10 setup_slack_ns=0.60477 hold_slack_ns=0.056978 ...
    SIGNOFF PASS minnow_im: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of the three report.json files equals runs/signoff.csv (r26)
to its rounding, the record check passed 16 of 16 on each, and every own
check passed on each database (scan shift, four-state simulations of the
RTL, the release 1.2 RTL and the three netlists, clock report, floorplan,
net pins, fanout, spares with 38 used on the metal-only ECO, kit update,
banned cells, frozen SRAMs). The clock report gave the same insertion and
skew as r27 (slow: 2.483 / 0.401 ns frozen, 2.506 / 0.408 ns ECO,
2.507 / 0.408 ns metal-only).

5 Views per corner
==================

Sign-off extracts once with the rules as nominal and times the slow corner
with every capacitance of that SPEF scaled by 1.12 (maximum RC) and the fast
corner by 0.88 (minimum RC), resistance nominal. The views used the nominal
SPEF at every corner, so their slow and fast models, clock tree paths and
per-corner SDCs were those of nominal wires, and the read-back check compared
them with a flat block on the same SPEF. flow/views now writes
minnow_im_CORNER.spef for each corner, scaled as sign-off scales it, builds
every view of a corner on it and compares on it. Each per-corner SPEF equals
the closing stage's or ECO's SPEF of that corner but for the date line.

The rows were within 5 ps of the flat block on nominal wires, while the fast
corner's fault moved most port rows by 20 to 60 ps, which the old 50 ps let
through. The check now holds the port rows and the latest clock insertion to
10 ps. On release 1.3's models and SDCs (the previous scripts, on the same
database) the new check fails (runs/r28/views_frozen_previous_models_compare.rpt,
written by flow/views/compare.tcl)::

    slow  in_ready   max      3.567    3.703   -0.135
    slow  in_valid   setup    1.153    1.267   -0.114
    slow  clk fall insertion  2.183 against 2.244, -0.061
    fast  in_ready   max      1.558    1.499   +0.059
    57 rows more than 0.010 ns apart (18 over the old 0.050 ns)
    SDC port slacks 0.050 ns off the mode SDC at slow, 0.025 ns at fast

``make views``, ``make views-eco`` and ``make views-metal`` built the
three sets from r28's databases (17:59 to 18:18 UTC, FLOW_THREADS=4, while the
metal-only ECO's sign-off ran). Each read-back report ends::

    frozen  0 rows more than 0.010 ns apart, 0 arcs missing
    eco     0 rows more than 0.010 ns apart, 0 arcs missing
    metal   0 rows more than 0.010 ns apart, 0 arcs missing

Every port row and the latest clock insertion agree within 6 ps (apb_pready
min at the slow corner is the largest), and the written SDC files match the
mode SDCs within 0.1 ps. The reports, models, LEFs and netlists equal those
built by the same scripts from the 96f64af build. Integration notes, sections
7.2 and 7.3, give these sets' figures. At the slow corner the clk insertion
of the frozen design is now 1.898 to 2.280 ns (2.237 ns on nominal wires) and
its budget reference mean 2.230 ns (2.182 ns); at the fast corner 0.843 to
1.009 ns (1.036 ns) and 0.980 ns (1.005 ns).

6 Documents
===========

The specification (sections 2.4, 6.3, 7 and 15.3), the interface
specification (sections 3, 5, 6 and 10) and the integration notes (sections
3 and 7) were changed. The crossing figures of interface 5 and 6 were read
from the RTL and measured with a probe bench of the RTL outside the
repository at pclk periods of 25 to 100 ns (set arrival 45.2 to 55.0 ns,
COMMIT reading 0 after 100 to 125 ns and COUNTS 72.8 to 94.4 ns at 25 ns);
the figures in the documents add one late synchroniser cycle on each
crossing, as section 6.2 of the specification does. The probe held
4,108 to 4,115 cells with out_ready low over 64 runs, and 4,100 when no set
had arrived since rst_n, so interface 3 gives these figures and not 4,096.
The thesis that section 2.4 cites was not read; im_rescale was compared with
the formula on 400,000 products.

The same probe found that the pclk holding registers reload the reset values
at every pclk edge while presetn is low, because the automatic commit waits
with the handshake idle. A presetn asserted while clk captures a set can so
give clk a mix of the old set and the reset values until the reset values
arrive. Specification 6.3 and interface 10 said that no reset could change
the holding registers; they now say what the RTL does, and the README lists
the weakness. The RTL is unchanged.

7 Not run or not checked
========================

- The lock check was not applicable in the chain's three sign-offs, because
  the clone stood where the lock is not at hand; the frozen design's second
  sign-off ran from a clone that has it and passed the lock check. The three
  configurations read the same locked limits and workload vectors.
- The side-stage check compares the side registers of im_excise. The two
  stages inside the log-magnitude units share its enables and are not
  compared.
- The figures of interface 5 and 6 include one late synchroniser cycle on
  each crossing, which a zero-delay simulation cannot show.
- The pclk holding registers under presetn (section 6) are documented, not
  mended.
- No new layout picture was drawn; the DEF files are release 1.3's, whose
  pictures are runs/r26_final.png, r26_eco.png and r26_metal.png.
