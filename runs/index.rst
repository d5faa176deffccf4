.. ============================================================================
.. index.rst  Table of flow runs
.. ============================================================================

=========
Flow runs
=========

The table lists every flow run that decided something. Slack is at the slow
corner (1.08 V, 125 C) in func mode, with the SDC named, from placement
parasitics up to the clock tree and from extracted parasitics after routing.
Overflow is the global router's total. Area is the standard-cell area without
fill. A dash means that the run did not reach the stage that gives the figure.

=== ======== ============ ========== ========= ========= ======= ===== ========== ===========================================
Run Commit   Stage        WNS (ns)   TNS (ns)  Hold (ns) Overfl. DRC   Area (um2) Record
=== ======== ============ ========== ========= ========= ======= ===== ========== ===========================================
r01 03b4fb4  placement    -5.06 flow -2,132    n/a       -       -     689,964    r01_first_placement.rst
r02 a4bd5fc  clock tree   +0.089     0         +0.050    -       -     688,705    r02_sort32_stock_tree.rst
r03 7b9ec01  GDS          -0.24      -0.61     see r04   0       0     652,446    r03_first_route.rst
r04 f43409b  GDS          +0.15      0.00      met       0       0     740,397    r04_frozen_rtl.rst
r05 f63bea3  sign-off     -0.534     -0.75     +0.029    0       0     745,804    r05_clean_signoff.rst
r06 bdb281a  sign-off     +0.198     0.00      +0.011    0       0     735,503    r06_tree_and_stitch.rst
r07 b5147d3  sign-off     +0.911     0.00      +0.024    0       0     739,181    r07_repair_margins.rst
r08 6c66d4f  sign-off     +0.867     0.00      +0.028    0       0     -          r08_scan_inputs_and_fanout.rst
r09 08be4a1  sign-off     +0.658     0.00      +0.079    0       0     749,574    r09_closing.rst
r10 ab0e715  sign-off     +0.658     0.00      +0.079    0       0     749,574    r10_signoff_and_eco.rst
r10 38fcc7e  ECO sign-off +0.689     0.00      +0.086    0       0     765,730    r10_signoff_and_eco.rst
r11 375ed11  sign-off     +0.691     0.00      +0.020    0       0     744,290    r11_scan_out_gates.rst
r12 f7f4090  sign-off     -          -         -         0       -     -          r12_scan_mode_and_write_data.rst
r13 c109c14  sign-off     +0.656     0.00      +0.041    0       0     744,087    r13_release.rst
r13 c109c14  ECO sign-off +0.602     0.00      +0.063    0       0     758,998    r13_release.rst
r14 c109c14  fill, GDS    -          -         -         0       0     744,087    r14_decap_fill.rst
r15 c109c14  ECO route    -          -         -         -       2,636 -          r15_eco_held_route.rst
r16 47e4fe8  sign-off     +0.656     0.00      +0.041    0       0     744,087    r16_decap_signoff.rst
r16 47e4fe8  ECO route    +0.602     0.00      +0.063    0       -     -          r16_decap_signoff.rst
r17 4edea27  sign-off     +0.656     0.00      +0.041    0       0     744,087    r17_release.rst
r17 4edea27  ECO sign-off +0.602     0.00      +0.063    0       0     758,998    r17_release.rst
r18 10b722c  sign-off     +0.643     0.00      +0.0065   0       0     766,626    r18_spares.rst
r18 10b722c  ECO sign-off +0.681     0.00      +0.076    0       0     781,772    r18_spares.rst
r19 8c2b2cb  metal ECO    +0.681     0.00      +0.076    -       0     781,772    r19_metal_eco.rst
r20 863a264  sign-off     +0.643     0.00      +0.0065   0       0     766,626    r20_release.rst
r20 863a264  ECO sign-off +0.681     0.00      +0.076    0       0     781,772    r20_release.rst
r20 863a264  metal ECO    +0.681     0.00      +0.076    -       0     781,772    r20_release.rst
r21 54ee5ae  sign-off     +0.643     0.00      +0.0065   0       0     766,626    r21_release.rst
r21 54ee5ae  ECO sign-off +0.681     0.00      +0.076    0       0     781,772    r21_release.rst
r21 54ee5ae  metal ECO    +0.681     0.00      +0.076    -       0     781,772    r21_release.rst
r22 54ee5ae  measurement  -          -         -         -       -     -          r22_power_measure.rst
r23 cd4a9ee  sign-off     +0.428     0.00      +0.0752   0       0     746,900    r23_clock_power.rst
r25 72dd7ae  sign-off     +0.470     0.00      -0.0246   0       0     763,645    r25_power_chain.rst
r25 72dd7ae  ECO sign-off +0.451     0.00      +0.0666   0       0     776,607    r25_power_chain.rst
r25 73c7fb2  closing      +0.440     0.00      +0.0445   0       0     -          r25_power_chain.rst
r26 98c4b94  sign-off     +0.605     0.00      +0.057    0       0     765,321    r26_release_chain.rst
r26 98c4b94  ECO sign-off +0.301     0.00      +0.045    0       0     776,284    r26_release_chain.rst
r26 98c4b94  metal ECO    +0.300     0.00      +0.045    -       0     776,284    r26_release_chain.rst
r27 973b777  sign-off     +0.605     0.00      +0.057    0       0     765,321    r27_release.rst
r27 973b777  ECO sign-off +0.301     0.00      +0.045    0       0     776,284    r27_release.rst
r27 973b777  metal ECO    +0.300     0.00      +0.045    -       0     776,284    r27_release.rst
r28 7a39203  sign-off     +0.605     0.00      +0.057    0       0     765,321    r28_release.rst
r28 7a39203  ECO sign-off +0.301     0.00      +0.045    0       0     776,284    r28_release.rst
r28 7a39203  metal ECO    +0.300     0.00      +0.045    -       0     776,284    r28_release.rst
r29 f45f4fd  sign-off     +0.384     0.00      +0.038    0       0     765,802    r29_release.rst
r29 f45f4fd  ECO sign-off +0.168     0.00      +0.062    0       0     777,405    r29_release.rst
r29 6fb18ef  metal ECO    +0.168     0.00      +0.062    -       0     777,405    r29_release.rst
r30 ff6d0ed  sign-off     +0.384     0.00      +0.038    0       0     765,802    r30_bench_row_sweep.rst
r30 ff6d0ed  ECO sign-off +0.168     0.00      +0.062    0       0     777,405    r30_bench_row_sweep.rst
r30 ff6d0ed  metal ECO    +0.168     0.00      +0.062    -       0     777,405    r30_bench_row_sweep.rst
=== ======== ============ ========== ========= ========= ======= ===== ========== ===========================================

For r01 the slack is the flow SDC's, before the scan-enable paths were taken
out of it; with the corrected constraints the same placement had no setup
violation. r02's figures are those printed by the repair after the stock clock
tree, at placement parasitics. r05 is the first run of ``make signoff`` from a
clean checkout; its slack and hold are the sign-off command's, with extracted
parasitics at every corner. Rows marked ECO sign-off are the kit-update ECO on the frozen database of the
same run, timed with the updated extraction rules. r12 was stopped before the
sign-off command printed its slack. r14 filled r13's routed database again
with decaps, and r15 routed a copy of r13's ECO database with the untouched
wires held, so neither was timed; r15's DRC column is the router's count when
it was stopped. The ECO row of r16 gives the ECO's own report, because its
sign-off was stopped by the out-of-memory killer. r18 and r19 ran the committed
scripts in one build folder, not from a clean checkout. r19 is the metal-only
ECO on r18's kit-update database; only its touched nets were routed, so it
has no overflow figure of its own. r20 is the release run of release 1.2 from a clean
checkout of 863a264; it reproduced the DEF files of r18 and r19, but ran
with --record, so its record check was not judged. r21 repeated it from
54ee5ae without --record and is the release run of release 1.2.
r22 measured r21's databases and sign-off runs and ran no flow. r23 ran the
frozen flow with the clock tree for power on release 1.2's function. r25 is
the first chain with every power measure, in a working build with
--record; its frozen row is the sign-off command's, its closing row the
closing stage (committed in 73c7fb2) run afterwards on r25's routed frozen
database, timed by the sign-off command on bench, slack, electrical and
power only.
r26 is the whole chain of release 1.3 from a fresh worktree of 98c4b94 with
an empty build folder and --record, so its record check was not judged.
r27 repeated it from a clean clone of 973b777 without --record and is the
release run of release 1.3.
r28 is the release run of release 1.3.1 from a clean clone of 7a39203
without --record, with the frozen design's sign-off run again from a96b3ac
on the same databases after its faults check had missed the message of a
new fault; its DEF files are those of release 1.3.
r29 is the release run of release 1.3.2 from a clean clone of f45f4fd beside
the locked limits, with --record, since the RTL change moves every figure;
the metal-only ECO and its sign-off ran in the same clone from 6fb18ef after
the patch had stopped at an anchor whose net the RTL now names. The three
sign-offs were run again from def32c6 on the same databases without
--record and passed with the record check judged.
r30 is the sign-off of release 1.3.2's RTL with the bench of ff6d0ed, whose
clk_reset run sweeps rst_n over each clk cycle of a statistics row; from a
clean clone without --record, it rebuilt databases equal to r29's (the same
DEF checksums) and gave every figure of r29.
