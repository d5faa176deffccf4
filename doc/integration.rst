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
last at least four pclk periods. Either reset may be applied alone at any time.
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

The Makefile builds one set of views for the frozen design and one for the ECO.
The views of each set are listed in the table.

========== ===================================================================
View       Content
========== ===================================================================
GDS        full layout of the block
LEF        abstract with outline, pins and obstructions on Metal1 to Metal5
           and TopMetal1
Liberty    timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
Netlist    Verilog gate-level netlist with scan
SPEF       extracted parasitics at each corner
SDC        constraints of the func and shift modes
========== ===================================================================

The ECO set is extracted with the updated capacitance. The SRAM placement, pins
and outline are the same in both sets, so the SoC floorplan does not change
with the ECO.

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