.. ============================================================================
.. integration.rst  Integration notes for minnow_im in the SoC
.. ============================================================================

=============================
minnow_im integration notes
=============================

--------------------
1 Place in the SoC
--------------------

minnow_im sits between the Doppler FFT and detection on the 100 MHz clk and
takes each frame as twelve segments of 4,096 cells. A segment has no marker at
the ports, so the block counts cells from its reset.

rst_n must be the same reset as that of the Doppler FFT and detection, so that
all three restart on a segment boundary. A reset of the block alone loses the
partial segment and takes the next cell as the first of a new segment. If the
Doppler FFT were not reset with it, every later segment would be offset and no
port could restore the framing.

The block is one flat hard macro on IHP SG13G2. Its ports and registers are
specified in the interface specification (interface.rst), and its floorplan and
clocking in the specification (specification.rst).

-----------
2 Clocks
-----------

The clocks are listed in the table.

====== ======== ============================= ======================================
Clock  func     Duty cycle at the pin         Relation
====== ======== ============================= ======================================
clk    100 MHz  45 to 55 % (at least 4.5 ns   common to the Doppler FFT and
                high and 4.5 ns low)          detection
pclk   40 MHz   not constrained               asynchronous to clk, no phase
                                              relation assumed
====== ======== ============================= ======================================

The duty-cycle limit on clk is needed by the SRAM input paths, which are
launched on the falling edge. In the shift mode both clocks run at 25 MHz.

The clk insertion delay from the pin to the block's registers and SRAMs is at
most 2.7 ns at the slow corner, with at most 0.6 ns of skew. The frozen design
aims at 2.5 ns so that the ECO stays within 2.7 ns. The port budgets count from
the mean clock arrival at the block's registers, so the SoC clock tree must
deliver clk to the pin earlier by the block's insertion delay, and balance that
arrival with the registers of the Doppler FFT and detection. The measured
insertion delay of each database is reported with its hand-off.

-----------
3 Resets
-----------

Both resets are active low, asserted asynchronously and released through a
synchroniser inside the block, so they may be released at any time relative to
the clocks. Their minimum lengths are listed in the table, and the other clock
must run during each reset.

========= ======= ========================== ===================================
Reset     Clock   Minimum length             Alone
========= ======= ========================== ===================================
rst_n     clk     16 clk cycles (160 ns)     streams restart, APB registers kept
presetn   pclk    4 pclk cycles (100 ns)     registers to reset values, streams
                                             undisturbed
========= ======= ========================== ===================================

The rst_n minimum assumes pclk at 40 MHz. With a slower pclk, rst_n must also
last at least four pclk periods. pclk must not be slower than 1 MHz while it
runs. It may stop between APB accesses while both resets are high. The streams
run on, COUNTS shows the newest segment once pclk runs again, and after rst_n
no segment starts until pclk has sent the set. Either reset may be applied
alone at any time.
Both must be asserted together at power-up, because the configuration sent to
clk receives its first values from the automatic commit after presetn.

---------------
4 Ports
---------------

The ports fall into the groups in the table. Each budget is the delay outside
the block, counted from the mean clock arrival at the block's registers, and
holds for both directions of the group. Ports are assumed to be driven by
sg13g2_buf_4 and loaded with 15 fF.

=================== ================================ ======= ===========
Group               Ports                            Side    Budget
=================== ================================ ======= ===========
input stream        in_valid, in_ready, in_data      west    4.0 ns
output stream       out_valid, out_ready, out_data,  east    5.0 ns
                    out_flag
register port       apb_*                            south   11.0 ns
scan                scan_en, scan_mode, scan_in,     south   shift mode
                    scan_out
clocks and resets   clk, rst_n, pclk, presetn        south
=================== ================================ ======= ===========

Input pins lie on the west edge within the openings of the two western SRAM
channels, and output pins on the east edge within the two eastern channels. clk
is at the middle of the south edge. in_ready, out_valid, out_data and out_flag
come straight from registers, and in_valid and out_ready pass through one level
of logic at most.

-----------
5 Power
-----------

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS. The SoC
connects to them from TopMetal2, which the block leaves free and which the SoC
may also use for routing over the block. The SRAM supplies (VDD!, VDDARRAY! and
VSS!) are connected inside the block.

The block's static IR drop is at most 2 % on VDD and 2 % on VSS, measured from
its TopMetal1 pins. This is the block's share only. The SoC grid's drop to
those pins adds to it and must be budgeted by the SoC.

On the bench workload (func mode, typical corner, extracted parasitics) the
metal-only ECO draws 55.71 mW (release 1.3.2, r29), of which the clock tree
12.80 mW and the eight SRAMs 15.56 mW; its static drop is 0.086 % on VDD and
0.074 % on VSS. The block's power budget is at most 68.1 mW (specification,
section 15).

-----------
6 Scan
-----------

The block has full scan with eight chains, and its clock gates take scan_en on
their test enable. The modes are listed in the table.

====== ======== =========== ==================================================
Mode   scan_en  scan_mode   Use
====== ======== =========== ==================================================
func   0        0           normal operation
shift  1        1           shift at 25 MHz on clk and pclk
====== ======== =========== ==================================================

scan_en is timed in the shift mode with the scan port budget (1.0 ns after the
mean clk arrival at most), and it may change only while the clocks run at the
shift rate, because its fan-out tree takes more than one clk period at
100 MHz.

Chain 0 (scan_in[0] to scan_out[0]) holds the pclk flip-flops, and chains 1 to
7 the clk flip-flops. No chain crosses a clock domain. With scan_mode = 1 the
reset synchronisers are bypassed, so rst_n and presetn reach the flip-flops
directly, and the SRAMs are held disabled. The SRAMs are not covered by scan,
and their BIST ports are tied off inside the block.

------------------
7 Hand-off views
------------------

7.1 Views
=========

The Makefile builds one set of views for the frozen design, one for the ECO
and one for the metal-only ECO with the same scripts. ``make views`` reads the
frozen design's database (the closing stage's) with the kit's extraction rules
and writes build/views/frozen. ``make views-eco`` reads the ECO database with
the updated rules and writes build/views/eco, so the ECO must have been run
first; ``make views-metal`` does the same for the metal-only ECO and writes
build/views/metal. The files of each set are
listed in the table.

============================ ==================================================
File                         Content
============================ ==================================================
minnow_im.gds                full layout of the block
minnow_im.lef                abstract with outline, pins and obstructions
minnow_im_CORNER.lib         timing model of the func mode at slow_1p08V_125C,
                             typ_1p20V_25C and fast_1p32V_m40C
minnow_im.v                  gate-level netlist with scan, without fillers
                             and decaps
minnow_im_pg.v               the same netlist with VDD and VSS and with the
                             fillers and decaps, for LVS
minnow_im_CORNER.spef        extracted parasitics at each corner
minnow_im_MODE_CORNER.sdc    constraints of the func and shift modes at each
                             corner
compare.rpt                  read-back check of the timing models
============================ ==================================================

The SRAM placement, pins and outline are the same in all three sets, so the SoC
floorplan does not change with the ECO.

7.2 Construction and checks
===========================

The abstract is written by OpenROAD with each layer that the block uses
obstructed over the extent of its shapes. Signal pins lie on Metal2 at the
south edge and on Metal3 at the west and east edges, and VDD and VSS are the
TopMetal1 straps. Metal1 to Metal5 and TopMetal1 are obstructed, and TopMetal2
carries neither pin nor obstruction. A band of 10.7 um along the north edge
holds no shape of the block and is not obstructed. The build stops if the
database has any shape on TopMetal2, removes any TopMetal2 obstruction from the
abstract, and checks the outline, a pin for every port, the pin layers and the
obstructed layers.

The parasitics are extracted once by OpenRCX from the routed database, with
cut resistances of 22 ohm for Cont, 20 ohm for Via1 to Via4, 4 ohm for TopVia1
and 2.2 ohm for TopVia2. The kit's rules and the updated rules each hold a
single model. As in sign-off, the slow corner takes that extraction with every
capacitance scaled by 1.12 (maximum RC) and the fast corner with every
capacitance scaled by 0.88 (minimum RC), with the resistance nominal, so each
corner has a SPEF of its own. Every view of a corner is built on that corner's
SPEF. The build stops on rules with more than one model. The plain netlist
keeps the antenna diodes, because the SPEF loads their pins.

The mode SDCs count the port budgets from the clock pin of a register near the
mean clock arrival. For the hand-off, each mode SDC is read by OpenSTA on the
routed block with its clock tree and SPEF at one corner and written back with
every budget turned into a delay against the clock edge at the clock port. An
input delay is the budget plus that register's clock arrival, and an output
delay is the budget minus it, with the late arrival for -max and the early
arrival for -min. The arrival differs by corner, so there is one file for each
mode and corner, and each file is right only at its own corner. The files
source nothing and name only ports and clocks. The build reads every file again
and requires the setup and hold slack at each port to be within 1 ps of those
under the mode SDC. For r29 they agreed within 0.1 ps on all three sets.

The timing models are written by write_timing_model, one corner in each
session, from the func SDC of that corner without set_driving_cell, because a
port driver would be counted into every arc. The models leave out the clock
uncertainty and the OCV derates, which write_timing_model ignores, so the SoC
applies its own to the model's arcs. The clock pins carry the insertion delay
as min and max clock tree paths. The ports scan_en and scan_mode are held low
in the func mode, and apb_pwdata[31:10] are not read, so these ports have no
arcs. The SRAM has no
view at -40 C, so its -55 C view stands in at the fast corner.

Each model is read back into OpenSTA and instantiated in a top with the ports
of the netlist. At 15 ports of the three interfaces, the setup and hold of the
inputs and the clock-to-output delays of the outputs are timed with zero port
delays, no uncertainty and no derates, and set beside the same figures of the
flat block with the SPEF of that corner. The latest clock insertion of each
model is set beside that of the flat block in the same way. The build fails if
a model cannot be read, lacks a port of the netlist or one of these arcs, or
differs from the flat block by more than 10 ps. For r29 every figure of the
models was within 6 ps of the flat block at all three corners, in all three
sets. Some of the slow-corner figures of the metal-only ECO's set (r29), the
design that goes to the SoC, are listed in the table, in ns from the clock
edge at the clock port. The last column gives the flat block with the 5 % OCV
derates of sign-off, which the models leave out.

============== ================ ================ ================ ================
Port           Arc              Model            Flat             Flat with OCV
============== ================ ================ ================ ================
in_valid       setup            1.524            1.524            1.667
in_data[0]     setup            -1.477           -1.477           -1.352
in_data[0]     hold             1.628            1.628            1.755
in_ready       clock to output  3.443 to 3.514   3.443 to 3.514   3.271 to 3.690
out_ready      setup            1.185            1.185            1.311
out_ready      hold             1.456            1.456            1.584
out_data[0]    clock to output  2.905 to 2.920   2.906 to 2.922   2.761 to 3.068
apb_psel       setup            2.604            2.604            2.790
apb_pwdata[0]  hold             0.150            0.150            0.195
apb_prdata[0]  clock to output  1.234 to 1.237   1.234 to 1.237   1.172 to 1.299
============== ================ ================ ================ ================

7.3 Clock insertion
===================

The insertion delays of the frozen design (r29) are listed in the table, in ns from the clock pin to
the registers and SRAM clock pins at their active edge. The sink ranges leave
out the OCV derates and the driver at the clock port, and equal the clock tree
paths of the models. The falling-edge registers of clk count from the falling
edge. The reference is the register from which the port budgets count, with
the sign-off derates, and its mean arrival is the insertion delay that the SoC
balances against (section 2).

================ ============== ============== ================ ============== ================
Corner           clk, rising    clk, falling   clk reference    pclk           pclk reference
                 (5,653 sinks)  (564 sinks)    early, late,     (156 sinks)    early, late,
                                               mean                            mean
================ ============== ============== ================ ============== ================
slow_1p08V_125C  1.901 to 2.381 2.075 to 2.346 2.163, 2.390,    0.645 to 0.729 0.807, 0.891,
                                               2.276                           0.849
typ_1p20V_25C    1.226 to 1.546 1.349 to 1.529 1.388, 1.534,    0.411 to 0.465 0.506, 0.560,
                                               1.461                           0.533
fast_1p32V_m40C  0.847 to 1.077 0.943 to 1.075 0.957, 1.057,    0.281 to 0.316 0.335, 0.370,
                                               1.007                           0.353
================ ============== ============== ================ ============== ================

The clock report, which judges the 2.7 ns limit, counts the driver at the clock
port and the derates, and gave 2.589 ns at the slow corner for r29.

The rising clk sinks include the 152 clk spare flip-flops, which sit behind
clock gates that are closed in the func mode. The flat column of the
read-back report (compare.rpt) gives them no arrival and prints 0.000 as the
flat minimum of rising clk; that figure is not an insertion delay, and the
table gives the models' range.

The ECO set and the metal-only ECO set of r29 have the insertion delays in
the next table (the metal-only ECO's; the ECO's differ by at most 1 ps),
with the updated kit. The SoC balances against the set that it uses.

================ ============== ============== ================ ============== ================
Corner           clk, rising    clk, falling   clk reference    pclk           pclk reference
                 (5,653 sinks)  (564 sinks)    early, late,     (156 sinks)    early, late,
                                               mean                            mean
================ ============== ============== ================ ============== ================
slow_1p08V_125C  1.915 to 2.395 2.137 to 2.443 2.187, 2.417,    0.651 to 0.738 0.817, 0.903,
                                               2.302                           0.860
typ_1p20V_25C    1.235 to 1.550 1.382 to 1.594 1.399, 1.547,    0.415 to 0.470 0.513, 0.567,
                                               1.473                           0.540
fast_1p32V_m40C  0.854 to 1.076 0.961 to 1.113 0.961, 1.062,    0.283 to 0.319 0.338, 0.374,
                                               1.011                           0.356
================ ============== ============== ================ ============== ================

Its models were within 6 ps of the flat block at every corner, and its SDC
files matched the mode SDCs within 0.1 ps. The clock report gave 2.638 ns of
insertion and 0.537 ns of skew at the slow corner (the same on the kit-update
ECO).

7.4 Use in the SoC
==================

The SoC must meet the conditions in the table when it uses the views.

============== ================================================================
Item           Condition
============== ================================================================
Clock balance  the SoC tree delivers clk to the pin earlier than to its own
               registers by the block's mean arrival at each corner (section
               7.3)
Duty cycle     clk is high and low for at least 4.5 ns each at the pin (section
               2). The models cannot check it, because the half-cycle paths lie
               inside the block
Resets         as in section 3. The models give rst_n and presetn a setup arc
               only, from the 10 ns bound of the SDC, and no hold check
Port budgets   as in section 4, which the SDC of each corner holds as plain
               delays. The SoC adds its own uncertainty and derates to the
               model arcs
Power          VDD and VSS are joined from TopMetal2 onto the TopMetal1 straps
               (4 um wide, 90 um apart for each net, the two nets alternating).
               TopMetal2 is free over the whole block
Decoupling     the block holds 6.74 nF of decap cells in its rows (6.70 nF
               after the ECO; r29, counted as in section 11.1 of the
               specification).
               Any decoupling that the SoC needs beyond it is its own
============== ================================================================

7.5 Metal fill and density
==========================

The block is handed over without metal fill, and the kit's density rules were
not run on it (the sign-off DRC notes that density was not checked). Fill
is left to the SoC because the rules judge the whole die and every window of
800 x 800 um stepped by 400 um. The block's 5.34 mm2 is only part of the die,
and the windows at its edges take in its neighbours. The SoC must fill over
the block on Metal1 to Metal5 and TopMetal1, as on the rest of the die, and run
the density rules on the merged layout. The kit's density rule deck also
checks Activ and GatPoly, whose fill is the SoC's as well.

The limits of the deck are listed in the table, as given in the SG13G2 Layout
Rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25. The last column is the
drawn area of each layer over the block's outline in the GDS of r17, decaps
included, measured with KLayout. Without fill the block meets the whole-die
minimum on Activ, GatPoly and Metal1 only.

================ ============== ================ ================= =========
Layer            Whole die      Any 800 x 800 um Rules             Block,
                                window                             r17
================ ============== ================ ================= =========
Activ            35 to 55 %     25 to 65 %       AFil.g to AFil.g3 37.2 %
GatPoly          at least 15 %  none             GFil.g            27.2 %
Metal1           35 to 60 %     25 to 75 %       M1.j, M1.k,       40.1 %
                                                 MFil.h, MFil.k
Metal2           35 to 60 %     25 to 75 %       Mn.j, Mn.k,       18.1 %
                                                 MFil.h, MFil.k
Metal3           as Metal2      as Metal2        as Metal2         21.6 %
Metal4           as Metal2      as Metal2        as Metal2         21.8 %
Metal5           as Metal2      as Metal2        as Metal2         16.3 %
TopMetal1        25 to 70 %     none             TM1.c, TM1.d      8.7 %
TopMetal2        25 to 70 %     none             TM2.c, TM2.d      0 %
================ ============== ================ ================= =========

The eight SRAMs are the kit's macros and are black boxes to the block's DRC
and LVS. Their abstracts obstruct Metal1 to Metal4, so no fill may be placed on
those layers inside their outlines. TopMetal1 fill keeps 3 um from the VDD and
VSS straps (TM1Fil.c, section 5.23), which are the block's pins.

The rules ask for no keep-out over the clock nets. The block was extracted
without fill, however, so none of its timing figures carries fill capacitance.
That capacitance was not measured, and no margin of the block is set aside for
it. Fill beside the clock nets moves the skew between clock branches, on which
the hold slack of +0.062 ns at the fast corner (metal-only ECO, r29)
depends, so the SoC must
extract the block with its fill and time it again.

-----------------
8 Kit update
-----------------

The kit's later update bans latches other than clock gates, all delay cells,
and the smallest drive of every buffer and inverter. It also raises the Metal1
to Metal5 capacitance per unit length by 8 % in the technology LEF and in the
extraction rules. The block applies both changes by script from the installed
kit at build time, and the ECO database must meet every target of the
specification. The SoC must use the ECO set of views with the updated kit, and
the frozen set only with the kit as installed.
--------------------------------------
9 Release 1.2 and the spare cells
--------------------------------------

Three designs are handed over. The views of each are built by their own make
target, in build/views/frozen, build/views/eco and build/views/metal, as listed
in the following table.

================ ============ ============= ======================
Design           Function     Kit           Views
================ ============ ============= ======================
minnow_im        release 1.1  as installed  ``make views``
minnow_im_eco    release 1.1  updated       ``make views-eco``
minnow_im_metal  release 1.2  updated       ``make views-metal``
================ ============ ============= ======================

minnow_im_metal is the design that goes to the SoC. It differs from
minnow_im_eco in metal and vias alone, so the base masks of the two are the
same.

9.1 CONTROL register
====================

Release 1.2 adds the register CONTROL at address 0x18 (interface
specification, section 11). Its bit EXCISE (reset 1) is a setting, committed
with the other four by COMMIT. With EXCISE = 0 the rows are still judged and
counted, COUNTS reads as before, and every cell leaves unchanged with out_flag
= 0. Software that never writes CONTROL sees release 1.1, except that 0x18 no
longer answers with apb_pslverr.

9.2 Spare cells
===============

The base layout holds 79 spare clusters on a staggered lattice over the centre
region and the four bank channels (specification, section 13), so that every
standard cell lies within 150 um of a cluster. Each cluster holds two
sg13g2_sdfbbp_1, two sg13g2_mux2_1, one each of sg13g2_nand2_1, sg13g2_nor2_1,
sg13g2_inv_2, sg13g2_xor2_1, sg13g2_a21oi_1 and sg13g2_buf_2, an unconnected
sg13g2_antennanp, two sg13g2_tielo and one sg13g2_tiehi: 869 spares in all.
Clusters 1, 2 and 7, nearest the APB logic, have their flip-flops on pclk, and
all others on clk. Every spare flip-flop is in a scan chain.

Release 1.2 uses 36 spares in 11 clusters, and its route joined one spare
diode to a patch net. make check-spares with
SPARES_MODE=report lists them on the minnow_im_metal database with the reach
that the unused ones still give, and the run record of the metal-only ECO
gives each used spare with its function.

9.3 A later ECO
===============

A later change is made in the same way as release 1.2, as a script on the
minnow_im_metal database (eco/metal_1_patch.tcl shows the method):

- Take free spares by name (spare_<cluster>_<kind><n>) nearest to the cells
  that they serve. A spare is free while its inputs sit on the cluster's tie
  nets and its outputs drive nothing but the scan chain.
- Lift dont_touch from the spare and its tie net for the edit, and set it
  again after it. Spare flip-flops are not dont_touch.
- Hold a used flip-flop's value with a spare mux on the enable net of the
  clock gate that the RTL's register would use, since a spare flip-flop sits
  on a free clock leaf. Its scan connection stays.
- Rename the Q net of a used flip-flop after the register that it stands for,
  so that equivalence pairs it with the new RTL.
- Keep every net within the fanout limit of 8. A reset is taken from the leaf
  of its buffer tree that has a free load.
- Route only the touched nets beside the held wires of all others
  (eco/metal_2_route.tcl), and mend a patch antenna with a layer jump or a
  spare diode.
