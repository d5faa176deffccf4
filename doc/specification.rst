.. ============================================================================
.. specification.rst  Specification of minnow_im with floorplan and clocking
.. ============================================================================

=======================
minnow_im specification
=======================

--------
1 Design
--------

minnow_im is the range-Doppler interference excision block of the front radar
SoC. It sits between the Doppler FFT and detection and takes each frame as
twelve segments. A segment holds one transmit slot's four receive channels over
64 range bins and 64 Doppler bins, which is 4,096 cells of four complex
samples. The frame schedule allows 0.55 ms for the twelve segments.

A segment is written into the cube memory in arrival order (range-major) and is
read out twice in Doppler-row order. The first read estimates a noise floor for
each Doppler row. The second read rescales the samples of raised rows that lie
close to that floor and sends each cell to the output with one flag bit per
sample. The corner turn is done in place, because a new cell is written to the
address that the previous segment's cell of the same position has just left.

The block is implemented flat on IHP SG13G2 at 100 MHz with about 31,000 placed
cells and eight RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. Its ports and registers
are specified in the interface specification (interface.rst).

1.1 Streams
===========

Three streams share the cube memory and run side by side in steady state. The
write stream (W) stores segment n+1 in input order. The statistics stream (S)
reads segment n one row ahead of the excision stream (E), which reads segment n
again and feeds the output. E reads a cell at least one cycle before W writes
the cell of the next segment to the same address.

1.2 Units
=========

The design contains the units below. SRAMs, clock gates and synchronisers sit
behind the wrappers im_sram_1024x64, im_clock_gate and im_sync or
im_reset_sync.

================== ============================================================ ============ ===========
Unit               Function                                                     Plan (est.)  Synthesis
================== ============================================================ ============ ===========
im_in_buffer       4-entry input FIFO with registered in_ready                  700          1,338
im_cube_ctrl       stream counters, address mapping, bank slots, dependencies   900          2,124
im_cube_bank (x4)  two SRAMs, falling-edge input registers, capture register    4 x 400      4 x 279
im_row_stats       log-magnitudes, mean, sorter, raise, 4-entry floor FIFO      8,400        7,497
im_excise          log-magnitudes, flags, target, gain, rescale, counts         13,200       15,024
im_out_buffer      head skid and 2-entry output buffer                          1,300        3,221
im_apb_regs        APB3 slave, staging and count registers                      900          243
im_cdc_handshake   configuration and count transfers between clocks             400          195
top and wrappers   resets, count word, wrappers                                               81
trees and repair   clock tree, scan-enable tree, tie cells, repair buffers       4,000        5,980
================== ============================================================ ============ ===========

The plan's estimate was about 31,500 cells with SORT_ENTRIES = 64 and about
29,000 with 32 (even range bins only). SORT_ENTRIES is set from the cell count
of the first synthesis: 36,206 cells with 64 entries and 33,662 with 32 (runs
r01 and r02), so it is 32. The synthesis column is the count with 32 entries
and the radix-4 rescale (30,839 cells, run r03). Placement added 5,980 cells
(tie cells, repair buffers and the scan-enable tree) for 36,819 placed
standard cells. The excision unit and the output buffer are larger than
planned: the kit has no adder cells, so each rescale unit takes about 1,780
cells, and the head skid holds six 161-bit entries.

Constant SRAM inputs and the reset pins of
flip-flops without a functional reset are tied through common tie cells at the
kit's fanout limit of 8.

---------------------------------
2 Number formats and arithmetic
---------------------------------

The arithmetic is bit-exact. The Python reference model and the RTL must give
the same output cells, flags and counts for any input.

2.1 Formats
===========

The table gives the formats of the data path.

================== ========= ===================================== ======================
Quantity           Symbol    Format                                Range
================== ========= ===================================== ======================
Sample             I, Q      signed, 16 bits                       -32,768 to 32,767
Magnitude          mag       unsigned, 16 bits                     0 to 45,056
Log-magnitude      L         unsigned, 10 bits, unit 1/64 octave   0 to 989
Channel mean       M         unsigned, 10 bits, unit 1/64 octave   0 to 989
Floor              F         unsigned, 10 bits, unit 1/64 octave   0 to 989
Floor index        K         unsigned, 6 bits                      0 to 63
Margins, reference           unsigned, 10 bits, unit 1/64 octave   0 to 1,023
Log difference     D         unsigned, 10 bits                     0 to 989
Gain               G         unsigned, 13 bits, 12 fraction bits   0 to 4,096 (1.0)
Product            p         signed, 29 bits                       -2^27 to 32,767 x 4,096
================== ========= ===================================== ======================

2.2 Log-magnitude
=================

The log-magnitude of one sample (I, Q) is computed as follows.

::

   a   = |I|,  b = |Q|                        16-bit unsigned, |-32768| = 32768
   mag = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)
   e   = position of the leading one of mag   0 to 15
   f   = ((mag << 6) >> e) & 63               6 bits below the leading one
   L   = 64 * e + LOGT[f]                     L = 0 when mag = 0

The table entries are LOGT[f] = round(64 * log2(1 + f/64)) for f = 0 to 63,
rounded half up, so LOGT[0] = 0 and LOGT[63] = 63. The bits of f are filled
with zeros on the right when e < 6. The largest magnitude is 45,056, so L never
exceeds 989.

2.3 Row floor and raise
=======================

The channel mean of a cell is M = (L0 + L1 + L2 + L3) >> 2. For Doppler row d
the sorter takes the means of the cells (r, d) in range order, r = 0 to 63 when
SORT_ENTRIES = 64 and only even r when SORT_ENTRIES = 32. It keeps them in
ascending order with duplicates. The floor F is the entry with index min(K,
SORT_ENTRIES - 1), where index 0 is the smallest.

The row is raised when F > REF_FLOOR + RAISE_MARGIN. The sum and the compare
are taken on 11 bits, with no wrap and no saturation.

2.4 Excision
============

In a raised row, each channel c of each cell is processed as follows.

::

   flag_c = L_c < F + TARGET_MARGIN                  compared on 11 bits
   T      = min(L0, L1, L2, L3, REF_FLOOR)
   D_c    = L_c - T
   G_c    = ANTILOG[D_c & 63] >> (D_c >> 6)
   I'     = sat16(rnd(I * G_c)),  Q' = sat16(rnd(Q * G_c))    flagged channels only

   rnd(p) = (p + 2048) >> 12        for p >= 0
   rnd(p) = -((-p + 2048) >> 12)    for p < 0
   sat16  clamps to -32,768 .. 32,767

The table entries are ANTILOG[f] = round(4096 * 2^(-f/64)) for f = 0 to 63,
rounded half up, so ANTILOG[0] = 4,096 and ANTILOG[63] = 2,070. A flagged
channel is rescaled with its phase kept to the target T, the smallest
log-magnitude of the cell capped at the reference floor. An unflagged channel,
and every channel of a row that is not raised, passes unchanged with flag 0.

rnd rounds to nearest with ties away from zero. It applies the rounding
algorithm of "Miaudio: matriz de mistura de áudio", section 3.3.2 (Bloco
Aritmético: Desenvolvimento da Matriz), part "Algoritmo de Arredondamento", to
the magnitude of p and restores the sign. The saturation follows the overflow
detection algorithm of that section, part "Algoritmo de Detecção de Overflow".
Because G never exceeds 4,096, the clamp cannot act. It is kept, and the RTL
carries an assertion that it never acts.

With G = 4,096 the product is I x 2^12, and rnd returns I exactly for every
sample, -32,768 included, so an unflagged channel leaves the multiplier as it
entered. The RTL bypasses the multiplier for such a channel (section 15.2),
which gives the same output bit for bit, and asserts that every bypassed
channel has G = 4,096.

2.5 Counts
==========

Each segment has two counts. raised_rows (0 to 64) is the number of raised
rows. flagged_samples (0 to 16,384) is the number of flag bits set over the
segment's 4,096 output cells.

2.6 Example
===========

The cell below is taken from a raised row with F = 760, TARGET_MARGIN = 128 and
REF_FLOOR = 512. All four channels lie below 888 and are flagged, and the
target is T = 427.

======= ============== ===== ===== ===== ====== =============
Channel (I, Q)         mag   L     D     G      (I', Q')
======= ============== ===== ===== ===== ====== =============
0       (3000, -4000)  5125  789   362   81     (59, -79)
1       (200, 150)     255   511   84    1649   (81, 60)
2       (-1200, 900)   1537  677   250   273    (-80, 60)
3       (60, -80)      102   427   0     4096   (60, -80)
======= ============== ===== ===== ===== ====== =============

2.7 Word widths
===============

The log-magnitude has 4 integer bits for the 16 possible leading-one positions
and 6 fraction bits for the index into LOGT, which gives 1/64 octave (0.094 dB)
per step and 10 bits in all.

The gain follows from that resolution. One step of D changes the gain by a
factor of 2^(1/64), that is by 1.09 %. With 12 fraction bits the smallest
difference between adjacent ANTILOG entries, near the bottom of the table, is
23 LSB, so each 1/64-octave step still gives a distinct gain after a right
shift of up to 4 (D below 320, gains down to 1/32). With 11 fraction bits this
holds only to a shift of 3. The value 1.0 (D = 0) needs a 13th bit, so G is 13
bits unsigned. The product of a 16-bit sample and G needs 29 bits signed.

---------------
3 Cube memory
---------------

3.1 Banks and addresses
=======================

The cube memory holds one segment in four banks of 128 bits. Each bank b (0 to
3) is two im_sram_1024x64 with common address and control. The lower SRAM holds
channels 0 and 1 (data[63:0]) and the upper SRAM channels 2 and 3
(data[127:64]). A_BM is tied high on all 64 bits, the A_BIST inputs low and
A_DLY high.

A cell is placed on a grid (x, y) of 6 bits each, in bank (x + y) mod 4 at word
{x, y[5:2]}. For fixed x and y[5:2] the four values of y[1:0] fall in four
different banks, so the mapping covers the 4 x 1,024 words once.

3.2 Orientation
===============

W of segment n writes input position p at (p[11:6], p[5:0]) when n is even and
at (p[5:0], p[11:6]) when n is odd. S and E of segment n read stream position q
at the other orientation. Input position p = r * 64 + d and output position q =
d * 64 + r then address the same grid point for the same cell. Segment n+1 is
written with the orientation with which segment n is read, so its p-th cell
lands at the address of the p-th read of segment n.

Each stream has its own segment counter, cleared by rst_n, and takes its
orientation from the parity of that counter. A single orientation bit would be
wrong for about 70 cycles at each boundary, while S already reads segment n+1
and E and W still work on segment n.

3.3 Bank slots
==============

A global slot counter t runs modulo 4. In the decision cycle t, E may use bank
t mod 4, S bank (t + 1) mod 4 and W bank (t + 3) mod 4, and the remaining bank
is idle. Because the bank function is symmetric in x and y, the bank of stream
position q is (q[11:6] + q[5:0]) mod 4 in both orientations. Within a row it
advances by one per position and stays in the stream's slot. At the end of a
row it advances by 2, so the stream loses one cycle and a row takes 65 cycles.
The streams never contend for a bank.

W's slot in cycle t+1 is E's slot in cycle t, so W runs at best one cycle
behind E in the same bank, at the address that E has just read.

3.4 Stream dependencies
=======================

A stream accesses a position only when the position's bank is in its slot and
the conditions in the table hold. Totals count positions since rst_n.

====== ========================================================================
Stream Condition for its next access
====== ========================================================================
W      (W_total - E_total) < 4,096, and the input FIFO holds a cell
S      row start only: W has written input position 4,032 + d of the segment,
       a configuration set has arrived since rst_n, and fewer than 4 rows are
       outstanding (started by S, floor not yet taken by E)
E      row start: the floor FIFO is not empty. Every read: the head skid has
       credit (depth - in flight - occupied > 0)
====== ========================================================================

S never stops inside a row. The first segment after rst_n is written without
waiting for E, and the last segment drains without waiting for a next one,
because E of a segment waits only for floors of that segment.

3.5 Access pipeline
===================

All accesses go through the same fixed pipeline, listed in the table by the clk
edge at which each step completes. The decision is made in cycle t.

=========== ===================================================================
Edge        Step
=========== ===================================================================
t + 1       request register per bank (men, wen, ren, address, stream)
t + 1.5     falling-edge input registers take the request and write data
t + 2       SRAM samples its inputs
t + 3       128-bit capture register takes A_DOUT
t + 4       stream's bank select register, head skid or statistics input
=========== ===================================================================

The write data reach the banks from one of two copies of the input FIFO's
output register, one for each SRAM column, so that the half-cycle path from
that register to the falling-edge registers stays within a column. The
falling-edge men, wen and ren registers take no reset of their own. They copy
the request registers, which do reset, on every falling edge, and a reset
released half a cycle before that edge could not reach all four channels in
time.

An E read decided in cycle t reaches the SRAM at edge t + 2. The W write of the
same address is decided in cycle t + 1 at the earliest and reaches the SRAM at
edge t + 3, so E always gets the old cell.

--------------------------
4 Pipelines and stalls
--------------------------

4.1 Excision stream
===================

E's read path up to the bank select register cannot stall. E therefore starts a
read only when the head skid has a free entry for it, counting the cells in
flight. The excision pipeline behind the head skid (log-magnitudes, flags,
target, gain, at least two multiplier stages, rounding and saturation) moves as
one unit through its clock gates when advance = 1. advance is 1 when the output
buffer holds fewer than two cells and comes from a register, so out_ready
reaches only the output buffer.

The head skid depth follows from the read pipeline of section 3.5. A read takes
four cycles from the read decision to the head-skid write, so the depth is
found as follows.

=================================== ===========
Term                                Entries
=================================== ===========
Cells in flight (4 cycles)          4
Cell resident at the head           1
Registered credit (seen 1 late)     1
Depth                               6
=================================== ===========

The output buffer has two entries. A cell pushed in the cycle in which
out_ready falls finds the second entry free, and with out_ready high the count
stays at one, so two entries keep one cell per cycle. No cell is lost for any
pattern of out_ready.

4.2 Statistics stream
=====================

S starts a row only with a free floor FIFO entry, counting the rows still in
its own pipeline. The sorter takes one mean per cycle. The floor is read a
fixed number of cycles after the row's last insertion, and the next row's first
insertion clears the sorter in the same cycle. The statistics pipeline from the
last read of a row to its floor in the FIFO is about 10 cycles.

The floor FIFO depth follows from how far S runs ahead of E. S can start row 0
of a segment only after W has written position 4,032, which W does one cycle
behind E's read of the first cell of the previous segment's last row, so S
starts a segment about one row ahead of E. S may run at most one further row
ahead. The outstanding rows are then the row that S is reading, the row whose
floor is in the statistics pipeline, and the row whose floor waits for E, three
in all. Because the pipeline of about 10 cycles is shorter than a row of 65
cycles, no second floor is ever in the pipeline. The outstanding count is
registered and sees E's pop one cycle late, which adds one entry, so the depth
is 3 + 1 = 4. When E stalls, S stops at a row boundary with four rows
outstanding and no floor is lost.

With SORT_ENTRIES = 32 the sorter takes only even range bins, and S reads the
SRAMs only for those. S still issues every cell of a row in its own slot and
passes its valid, range and row-last mark on, so the row timing, the floor read
and the floor FIFO are the same as with every cell read. The last cell of a row
(range 63) is odd, and its row-last mark starts the floor read as before. The
table gives how an odd range bin passes the steps of section 3.5.

===================================== ============== ==============
Step                                  Even range bin Odd range bin
===================================== ============== ==============
Request register (t + 1)              men = ren = 1  men = ren = 0
SRAM (t + 2)                          read           idle
Bank capture register (t + 3)         loads          holds
Statistics data register (t + 4)      loads          holds
Log-magnitude stages (t + 5, t + 6)   load           hold
Valid, range and row marks            passed on      passed on
===================================== ============== ==============

Each log-magnitude stage of the row statistics is enabled by the insert tag of
the cell that enters it, so a held stage never drops a cell that is still in
the other. With SORT_ENTRIES = 64 every cell is read and converted. The RTL
asserts that S never requests a bank on an odd range bin when SORT_ENTRIES =
32.

4.3 Segment time
================

Each stream needs 64 rows x 65 cycles = 4,160 cycles per segment. E of segment
n+1 waits for the floor of its row 0, which S reads only after W has written
position 4,032 of that segment. This gap costs E about 15 cycles at each
segment start (W one cycle behind E, up to three cycles to meet S's slot, and
the 10-cycle statistics pipeline). A segment therefore takes about 4,175 cycles
against the 4,500 allowed, and a frame of twelve segments 50,100 cycles, which
is 0.501 ms against 0.55 ms. The input and the output each move one cell per
cycle apart from one cycle per row and the gap at the segment start.

--------------------------------
5 Configuration and counts
--------------------------------

The four settings (K, RAISE_MARGIN, TARGET_MARGIN, REF_FLOOR) are staging
registers in pclk. A write of 1 to COMMIT copies all four into the pclk holding
registers when its transfer starts, and sends them to clk as one 36-bit set. A
set takes effect at the first segment that S starts after the set has arrived
in clk. Register addresses and the rules for overlapping commits are in the
interface specification, section 5.

S starts segment n+1 about 70 cycles before E ends segment n. S therefore
copies the active set when the first cell of its segment reaches im_row_stats,
and passes the raise bit, REF_FLOOR and TARGET_MARGIN down the floor FIFO with
each floor. E uses the values carried with the floor, so every row of a segment
is judged and rescaled with one set.

Each cell leaves the head skid with its floor, raise bit, REF_FLOOR,
TARGET_MARGIN, a row-first mark and a segment-last mark. One stage of the
excision pipeline counts raised rows (row-first and raised) and flag bits, and
closes both counts on the segment-last cell. Because the marks travel with the
cells through the stallable pipeline, a stall at a segment end cannot move a
row into the next segment. The closed counts go to pclk as one 32-bit word.

--------------------------
6 Resets and crossings
--------------------------

6.1 Resets
==========

rst_n (clk) and presetn (pclk) are asserted asynchronously and released through
a two-flop reset synchroniser (im_reset_sync) on their own clock. The logic of
a domain therefore stays in reset for two cycles of its clock after the pin
rises. Control registers, including the SRAM enables, clear at assertion.
Datapath registers and the holding registers of the crossings have no reset.
With scan_mode = 1 both synchronisers are bypassed, so the resets follow the
pins directly, and the SRAMs are held disabled (A_MEN = 0). What each reset
does at the ports is specified in the interface specification, section 8.

After rst_n, clk requests the configuration again and S starts no segment until
a set has arrived. After presetn, the reset values are committed automatically.

6.2 Minimum reset lengths
=========================

A reset of one side alone must last until the other side of both handshakes has
returned to idle. The other side sees the reset side's request or acknowledge
fall through its two-flop synchroniser and then drops its own signal, which
takes three cycles of the other clock. One more cycle of the other clock is
allowed because the reset can be asserted just after one of its edges. The
release through the reset synchroniser follows the pin and is not counted. The
table gives the figures.

============ ========================== ============= ===========================
Reset        Other side to idle         Need          Specified minimum
============ ========================== ============= ===========================
rst_n        (3 + 1) x 25 ns (pclk)     100 ns        16 clk cycles (160 ns)
presetn      (3 + 1) x 10 ns (clk)      40 ns         4 pclk cycles (100 ns)
============ ========================== ============= ===========================

The other clock must run during the reset. Both minimums hold alone and with
the two resets together.

6.3 Crossings
=============

Every crossing is a single control bit through im_sync (two flops), or data
held stable while such a bit crosses. Configuration goes from pclk to clk and
counts from clk to pclk through im_cdc_handshake, each with a four-phase req
and ack. The rules are the same in both directions.

- The sender loads its holding registers and raises req only when req = 0 and
  its synchronised ack = 0.
- The receiver captures the held data when its synchronised req = 1 and its ack
  = 0, and then raises ack.
- The sender lowers req when its synchronised ack = 1. The receiver lowers ack
  when its synchronised req = 0.

The holding registers (36 bits in pclk, 32 bits in clk) have no reset. Each
side loads its holding registers only at the edge at which it raises req, so
the held data stays stable from that edge until the receiver has captured it.
The clk holding registers load only when counts_start is 1, and rst_n holds
counts_start at 0, so rst_n cannot change them while pclk may sample them.
The pclk holding registers load only when a transfer that reloads them
starts, and never while presetn is low. A presetn that cuts req while clk is
capturing therefore leaves the set in transfer in place, and clk captures it
whole or not at all. presetn lasts until clk has returned to idle (6.2), so
the automatic commit that follows loads the reset values with both sides
idle and sends them as one set. In simulation, im_cdc_handshake asserts at
each capture of clk that the pclk holding registers hold the values that
they had when clk first saw req.

After rst_n, clk keeps need_config = 1 until it captures a set. Synchronised
to pclk, need_config starts a transfer of the holding registers as they are,
without reloading them from staging. A written or automatic commit that is
waiting at that moment reloads them first.

The held data paths are constrained to one clk period (10 ns), which is shorter
than the two cycles of the receiving clock between the req edge and the
capture.

--------------------
7 Test structures
--------------------

All flip-flops are scan flip-flops. Each register group with an enable is
clocked through im_clock_gate (sg13g2_slgcp_1) with scan_en on the SCE pin, so
the gated clocks run during shift. No latch other than the clock gates is used.

Scan is inserted after synthesis and stitched by placement into eight chains.
Chain 0 holds the pclk flip-flops and chains 1 to 7 the clk flip-flops,
balanced within 5 %. No chain crosses a clock domain, so no lockup latch is
needed. The falling-edge registers of the banks stand at the head of their
chains, because a falling-edge flip-flop behind a rising-edge one would take
each bit in the same shift cycle and the chain would lose a stage. scan_in and
scan_out are connected by the flow, and each scan_out is gated with scan_mode,
so that it is low in the functional mode as in the RTL. The SRAMs are disabled
in scan_mode and their BIST ports are not used.

The two modes are listed in the table.

====== ======== =========== ==================================
Mode   scan_en  scan_mode   Clocks
====== ======== =========== ==================================
func   0        0           clk 100 MHz, pclk 40 MHz
shift  1        1           clk and pclk 25 MHz
====== ======== =========== ==================================

scan_en changes only while the clocks run at the shift rate. It reaches about
8,000 scan-enable and clock-gate test-enable pins through a buffer tree, and
it must settle at every one of them within one shift cycle (40 ns) of a
change, with the scan port budget at its input. The shift mode therefore
leaves scan_en free and times its paths with both values, and the functional
mode holds it at 0.

The RTL's assertions are checked only while scan_mode is 0. In the shift mode
scan_en opens every clock gate, so counts, credits and queue occupancies stop
following the functional rules, and the state stays arbitrary until both
resets have acted.

-------------
8 Floorplan
-------------

8.1 Core size
=============

The core is a rectangle of 1.5:1 (width to height) at 52 % starting
utilization, counting the standard cells after scan insertion and the eight
SRAMs. The SRAMs take 8 x 784.48 um x 336.46 um = 2,111,569 um2 (2.112 mm2).
For a standard-cell area A_std the core is found as follows.

::

   A_core = (A_std + 2.112 mm2) / 0.52
   W      = sqrt(1.5 * A_core)
   H      = sqrt(A_core / 1.5)

For 0.5 to 0.9 mm2 of standard cells this gives the range in the table.

========== =========== ============= ============= ===============
A_std      A_core      W             H             Channel height
========== =========== ============= ============= ===============
0.5 mm2    5.022 mm2   2,745 um      1,830 um      242 um
0.9 mm2    5.791 mm2   2,947 um      1,965 um      310 um
========== =========== ============= ============= ===============

The frozen outline is taken at RTL freeze from the standard-cell area of the
first synthesis after scan insertion, and is recorded with the sign-off limits.

8.2 SRAM placement
==================

The SRAMs stand in two columns, one on the west and one on the east edge of the
core, each four macros high and unrotated. All pins of an SRAM are on one long
edge (address and control near the middle, data across the full width), so the
macros are paired face to face across a channel. The west column is listed from
south to north, and the east column (E0 to E3, banks 2 and 3) is its mirror
image about the vertical centre line.

====== ============ =============== ======================= =========================
Macro  Orientation  y of origin     Pins face               Bank, channels
====== ============ =============== ======================= =========================
W0     MX           0               north, channel CW0      0, channels 0 and 1
W1     R0           h + c           south, channel CW0      0, channels 2 and 3
W2     MX           2h + c          north, channel CW1      1, channels 0 and 1
W3     R0           3h + 2c         south, channel CW1      1, channels 2 and 3
====== ============ =============== ======================= =========================

Here h = 336.46 um is the SRAM height and c the channel height. W0 and W3 stand
with their backs on the core edge, and W1 and W2 back to back. The y of origin
is the lower edge of the placed macro.

8.3 Channels and centre region
==============================

Four SRAM heights fill the column apart from two channels, so each channel is c
= (H - 4 x 336.46 um) / 2, which is 242 to 310 um over the range of 8.1. A
channel holds its bank's falling-edge input registers and capture registers
within 100 um of the pins.

The centre region between the columns is W - 2 x 784.48 um wide, which is 1,176
to 1,378 um over the same range, less the macro keep-outs. It holds the sorter,
the log-magnitude units and the excision pipeline, with the statistics logic to
the west and the rescale to the east.

8.4 Pins and layers
===================

Input stream pins are on the west edge within the openings of CW0 and CW1, and
output stream pins on the east edge within CE0 and CE1. APB, scan, clock and
reset pins are on the south edge of the centre region, with clk at its middle.
Signals route on Metal1 to Metal5. The power grid uses Metal5 and TopMetal1,
and TopMetal2 is left to the SoC.

------------
9 Clocking
------------

9.1 Clocks
==========

The clocks are listed in the table. clk and pclk are asynchronous to each other
and all paths between them go through a crossing of section 6.3.

====== ============ ============ ========================= ========================
Clock  func         shift        Duty cycle at the pin     Tree at the slow corner
====== ============ ============ ========================= ========================
clk    100 MHz      25 MHz       45 to 55 %                insertion <= 2.7 ns,
                                                           skew <= 0.6 ns
pclk   40 MHz       25 MHz       not constrained           no limit
====== ============ ============ ========================= ========================

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns for both clocks.

9.2 Duty cycle
==============

The SRAM inputs are launched from falling-edge registers, so three kinds of
path have half a cycle: request register to falling-edge register (high time),
falling-edge register to SRAM (low time), and hold at the SRAM against the
previous rising edge (high time). clk must therefore be high and low for at
least 4.5 ns each at the pin, a duty cycle of 45 to 55 %. The constraints add
0.5 ns of uncertainty to the rise-to-fall and fall-to-rise transfers of clk,
giving 0.8 ns for setup and 0.55 ns for hold on those paths. The tree's own
distortion of the duty cycle is timed from the propagated rise and fall
arrivals.

9.3 Clock tree
==============

The clk tree starts with a trunk from the clk pin north to the core centre and
branches west and east to the four channels. Insertion and skew are counted
over every flip-flop and SRAM clock pin at its active edge. Each bank's
falling-edge registers hang on one clock inverter in the channel.

The frozen design aims at 2.5 ns of insertion. The kit update adds 8 % to the
Metal1 to Metal5 capacitance, and even if the whole insertion scaled with it,
2.5 ns x 1.08 = 2.70 ns would still meet the 2.7 ns limit.

-------------------
10 Timing budgets
-------------------

Budgets are taken at the slow corner (1.08 V, 125 C) with 5 % OCV. Hold is
checked at the slow and fast corners. The SRAM figures come from the kit's
libraries at slow_1p08V_125C and fast_1p32V_m55C. The kit has no SRAM library
at -40 C, so the fast SRAM corner is paired with the standard cells at
fast_1p32V_m40C.

10.1 SRAM read
==============

The SRAM clock-to-A_DOUT delay at the slow corner is 7.3 to 7.5 ns over the
clock slews and loads expected at the pins (7.27 to 7.58 ns over the whole
table). With 5 % OCV on the SRAM, the time left for the wire to the capture
register, its setup and the clock skew between SRAM and register is found as
follows.

::

   10.0 - 0.3 - 1.05 x 7.3 = 2.0 ns
   10.0 - 0.3 - 1.05 x 7.5 = 1.8 ns

The bank select therefore comes after the capture register, never between the
SRAM and the capture register.

10.2 SRAM inputs
================

The kit's setup and hold times at the SRAM inputs are listed in the table, for
a clock slew of 0.11 ns and a data slew of 0.03 ns (larger of rise and fall).

=========== ============= ============ ============= ============
Pin         Setup slow    Hold slow    Setup fast    Hold fast
=========== ============= ============ ============= ============
A_ADDR      -0.67 ns      0.92 ns      -0.22 ns      0.38 ns
A_DIN       -0.83 ns      1.06 ns      -0.26 ns      0.41 ns
A_WEN       0.38 ns       0.45 ns      0.17 ns       0.22 ns
A_MEN       0.38 ns       0.45 ns      0.17 ns       0.22 ns
A_REN       0.06 ns       0.48 ns      0.04 ns       0.23 ns
=========== ============= ============ ============= ============

A rising-edge launch would need about 0.8 ns of delay on each of about 550 nets
to meet these holds. The falling-edge launch instead places the new data half a
cycle after the rising edge against which hold is checked. At 50 % duty cycle
the slack is 5.0 - 1.06 - 0.05 = 3.9 ns before the register's clock-to-output
is counted. At the duty-cycle bound it is 4.5 - 1.06 - 0.05 = 3.4 ns at the
slow corner and 4.5 - 0.41 - 0.05 = 4.0 ns at the fast corner, to which the
clock-to-output adds at least 0.27 ns and 0.12 ns. At the largest clock slew in
the tables (0.6 ns) the slow holds rise to 1.22 ns (A_DIN) and 1.38 ns
(A_ADDR), which still leaves more than 3 ns. No delay cells are needed at the
SRAMs.

On the setup side the low time leaves 4.5 - 0.3 - 0.38 = 3.8 ns for the
register's clock-to-output and the wire at the slow corner.

10.3 Other paths
================

The remaining budgets are listed in the table.

================================== ============================================
Path                               Budget
================================== ============================================
Request register to falling-edge   4.5 - 0.3 = 4.2 ns, less the register setup
register
Sorter insertion                   one cycle from the mean copy registers
                                   through 64 comparators and shift selects to
                                   the entries (copies per group of 8 entries)
Multiplier                         two stages or more
advance to clock-gate enables      one cycle, less the earlier clock arrival
                                   at the gates
Input ports (in_*)                 10.0 - 4.0 - 0.3 = 5.7 ns
Output ports (out_*)               10.0 - 5.0 - 0.3 = 4.7 ns
APB ports (apb_*)                  25.0 - 11.0 - 0.3 = 13.7 ns
Held data of the crossings         10 ns maximum delay
================================== ============================================

-----------------------------
11 Power grid and IR drop
-----------------------------

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps. The TopMetal1 straps are the block's VDD and VSS pins. Metal5 straps
cross each SRAM and connect to its Metal4 supply pins (VDD! and VDDARRAY! to
VDD, VSS! to VSS). TopMetal2 is left to the SoC.

The static IR drop must be at most 2 % on VDD and 2 % on VSS, measured from the
TopMetal1 pins to the supply pins of the cells and SRAMs with the activity of
the workload run. This is the block's share. The SoC's drop to the TopMetal1
pins adds to it and is budgeted separately.

11.1 Decoupling capacitance
===========================

Every row gap that takes a decap cell holds one (sg13g2_decap_8 first, then
sg13g2_decap_4), and the rest of the gaps hold plain fillers. A decap cell is
an NMOS and a PMOS transistor in inversion, each with its gate on one supply
and its source, drain and body on the other, so its capacitance is that of the
gate oxide over the gate area. The figures from the kit are listed in the
following table.

============================= ========================= =========================================
Quantity                      Value                     Source
============================= ========================= =========================================
Gate oxide, NMOS (TGOXPW)     2.65 nm                   SG13G2 Process Specification, section
                                                        2.16, target value
Gate oxide, PMOS (TGOXNW)     2.45 nm                   as above
sg13g2_decap_4 gates          NMOS 0.42 x 1.0 um,       standard-cell library, CDL netlist of
                              PMOS 1.0 x 1.0 um         the cell
sg13g2_decap_8 gates          NMOS 0.84 x 1.0 um,       as above
                              PMOS 2.0 x 1.0 um
sg13g2_decap_4 leakage        0.099, 0.396, 1.469 nW    standard-cell Liberty, slow, typical
                                                        and fast corners
sg13g2_decap_8 leakage        0.197, 0.791, 2.937 nW    as above
============================= ========================= =========================================

With 3.9 as the relative permittivity of the oxide, the oxide capacitance is
13.0 fF/um2 for the NMOS and 14.1 fF/um2 for the PMOS. An sg13g2_decap_4 then
gives 19.6 fF and an sg13g2_decap_8 39.1 fF. These are upper bounds, because
the depletion of the gate and the depth of the inversion layer make the
effective oxide thicker, and the overlap and junction capacitances are left
out.

The bench workload takes 71.86 mW at the typical corner (r13), of which
71.84 mW is dynamic. At 1.2 V and 100 MHz the block draws 599 pC from the
supply in each clk cycle, the charge of 499 pF switched over the full supply.
r16 placed 170,309 sg13g2_decap_8 and 8,389 sg13g2_decap_4 cells, which
give 6.83 nF, 13.7 times the switched capacitance. If the charge of a whole
cycle came from the decaps alone, the supply would fall by 88 mV, 7.3 % of
1.2 V. The cells that do not switch, the SRAMs' own capacitance and the grid
lower that figure further. The decaps add 0.138 mW of leakage at the typical
corner (0.2 % of the block's power), 0.034 mW at the slow corner and
0.513 mW at the fast corner.

------------------------
12 Kit update and ECO
------------------------

The frozen design is built and signed off on the kit as installed. The kit's
later update is applied by script at build time, to copies under build/, and
the ECO runs on the signed-off database. SRAM placement, pins and outline stay
as frozen. The update bans some cells and raises the wire capacitance, as
section 12.1 gives in full.

The frozen design prepares for the update. It keeps setup margin for the extra
wire load and 0.2 ns of insertion margin (section 9.3), meets the SRAM holds
without delay cells (section 10.2), and leaves room in the rows for the larger
cells that replace banned instances. The ECO replaces the banned instances,
extracts with the updated rules and repairs timing on the routed database. The
RTL and scripts of the frozen design stay unchanged, so that make rebuilds its
database. The ECO database must meet every target of this specification and
contain no banned instance.

12.1 Banned cells and scaled capacitance
========================================

The banned cells are derived from the kit's typical and slow standard-cell
Liberty, which must give the same list. A latch is a cell with a latch group
and no clock_gating_integrated_cell attribute, so sg13g2_lgcp_1 and
sg13g2_slgcp_1 stay allowed. A delay cell has a buffer function and a DLY
footprint. Buffers and inverters, plain or three-state, are grouped into
families by name without the drive suffix, and the smallest drive of each
family is banned. The kit has no clock buffer family. The banned cells and
their replacements are listed in the following table.

===================== ============================== ======================
Cell                  Rule                           Replacement
===================== ============================== ======================
sg13g2_dlhq_1         latch                          none
sg13g2_dlhr_1         latch                          none
sg13g2_dlhrq_1        latch                          none
sg13g2_dllr_1         latch                          none
sg13g2_dllrq_1        latch                          none
sg13g2_dlygate4sd1_1  delay cell                     none
sg13g2_dlygate4sd2_1  delay cell                     none
sg13g2_dlygate4sd3_1  delay cell                     none
sg13g2_buf_1          smallest buffer                sg13g2_buf_2
sg13g2_inv_1          smallest inverter              sg13g2_inv_2
sg13g2_ebufn_2        smallest three-state buffer    sg13g2_ebufn_4
sg13g2_einvn_2        smallest three-state inverter  sg13g2_einvn_4
===================== ============================== ======================

Each latch and delay cell comes in one drive only, so no cell of its family
remains. The design has no latch, and hold is met without delay cells
(section 10.2).

The capacitance of wires on Metal1 to Metal5 is multiplied by 1.08 in the
quantities of the following table. Resistance, the RESOVER tables (spacings
and resistance only) and every TopMetal1 and TopMetal2 entry are unchanged.
A TopMetal1 wire over Metal5 keeps the kit's value, because the table gives
the capacitance of the TopMetal1 wire.

================ ================================= =============================
File             Quantity                          Entries scaled
================ ================================= =============================
Technology LEF   CAPACITANCE CPERSQDIST,           10 (two a layer)
                 EDGECAPACITANCE
OpenRCX rules    coupling and fringe columns of    85 tables, 1,001 rows,
                 the OVER, UNDER, DIAGUNDER and    2,002 values in each of the
                 OVERUNDER tables of layers 1 to 5 two rule files
================ ================================= =============================

The technology LEF values before and after the update are given in the
following table.

======= ======================= ======================= ================== ==================
Layer   CPERSQDIST, kit         CPERSQDIST, updated     EDGECAPACITANCE,   EDGECAPACITANCE,
        (pF/um2)                (pF/um2)                kit (pF/um)        updated (pF/um)
======= ======================= ======================= ================== ==================
Metal1  3.49E-05                3.7692E-05              3.16E-05           3.4128E-05
Metal2  1.81E-05                1.9548E-05              4.47E-05           4.8276E-05
Metal3  1.20E-05                1.296E-05               4.48E-05           4.8384E-05
Metal4  8.94E-06                9.6552E-06              4.50E-05           4.86E-05
Metal5  7.13E-06                7.7004E-06              4.37E-05           4.7196E-05
======= ======================= ======================= ================== ==================

----------------
13 Spare cells
----------------

The base layout carries spare cells, so that a change found after tapeout can
be made in metal alone. They are placed by flow/spares.tcl after global
placement, ahead of the scan stitch and the clock tree, and are kept by every
later step of the flow and by the kit-update ECO.

13.1 Cluster contents
=====================

The contents are sized by what a late change of this block needs. A setting
bit carried through the pipeline takes a flip-flop and a hold mux at each
register, a decode or a gate in a select or flag path takes NAND, NOR, AOI and
inverter functions, a pointer takes an XOR, a long patch net takes a buffer,
and a patch net that breaks the antenna ratio takes a diode, which a metal-only
change cannot add. The release 1.2 change (section 14) is the sizing case: it
takes seven flip-flops and twelve muxes. Each cluster holds the cells of the
following table in three rows of 45 sites.

================= ======= ====================================================
Cell              Count   Use
================= ======= ====================================================
sg13g2_sdfbbp_1   2       scan flip-flop with asynchronous set and reset
sg13g2_mux2_1     2       hold mux of a flip-flop, AND with one input tied low
sg13g2_nand2_1    1       decode, inverted AND
sg13g2_nor2_1     1       decode
sg13g2_inv_2      1       inversion
sg13g2_xor2_1     1       toggle of a pointer
sg13g2_a21oi_1    1       AND-OR-invert, NAND with B1 tied low
sg13g2_buf_2      1       repeater on a long patch net
sg13g2_antennanp  1       diode for a patch net, pin left open
sg13g2_tielo      2       data inputs held at 0
sg13g2_tiehi      1       set, reset, mux selects and NAND inputs held at 1
================= ======= ====================================================

A tie cell drives at most 8 pins (the Liberty fanout limit), so the 23 tied
pins of a cluster take two low ties and one high tie. Every spare output then
sits at a fixed level and is left open. No spare kind is on the kit update's
banned list (section 12.1).

13.2 Lattice
============

Every cell of a cluster lies within its half diagonal e = 12.2 um of the
cluster centre. A lattice whose centres reach every point of the standard-cell
regions within R = 150 - e = 137.8 um therefore keeps a whole cluster within
150 um of any standard cell, including clock and repair buffers that are placed
after the spares. Rows of k and k + 1 centres alternate, so that the centres of
one row stand midway between those of the next. With an in-row pitch a, the
farthest point from every centre lies at (a^2/4 + b^2) / 2b for a row pitch b,
so b may reach R + d with d = sqrt(R^2 - a^2/4). The lattice of each region is
given in the following table.

================== ======================= ============================ ========
Region             Size                    Lattice                      Clusters
================== ======================= ============================ ========
Centre region      1,216.16 x 1,867.32 um  10 rows of 5 and 6, a =      55
                                           243.2 um, b = 193.7 um
Each bank channel  794.48 x 239.5 um       one row of 6, a = 132.4 um   6
================== ======================= ============================ ========

The 79 clusters hold 869 spare cells and 237 tie cells. A square lattice of the
same reach (pitch R x sqrt(2) = 194.9 um) would need 70 clusters in the centre
region alone.

13.3 Clocks, scan and holds
===========================

The spare flip-flops of the three clusters nearest the pclk registers of the
APB and crossing logic (clusters 1, 2 and 7) hang on pclk, and all others on
clk. They are leaves of the clock trees, and the tree builder connects them as
any register. Their outputs feed the scan chains, chain 0 for pclk and chains
1 to 7 for clk, so a spare flip-flop that an ECO uses is scanned with no change
to the chains.

Spare gates and the tie cells and nets of each cluster are dont_touch, so that
no repair resizes or removes them and the stitch's sweep of unloaded buffers
leaves them. A dont_touch cell takes no new connection, so the supplies are
joined before the hold is set. Spare flip-flops are not dont_touch, because a
held sink stops the tree builder (ODB-0370). They are kept by their chain
loads.

-----------------------------------------
14 Release 1.2 and the metal-only ECO
-----------------------------------------

Release 1.2 adds the CONTROL register and its EXCISE bit (interface
specification, section 11). It exists only in minnow_im_metal, a metal-only ECO
on the kit-update database. The frozen design and the kit-update ECO keep the
release 1.1 function, and rtl/ stays as it is. The release 1.2 RTL and tests
are patches in eco/, which make applies to a copy under build/release_1_2.

14.1 RTL
========

The RTL change is written so that its netlist patch is small. EXCISE is held on
the free pclk by an enable, in the register file and in the holding register
of the crossing, and on clk in the settings register, which rst_n sets to 1.
Each of these registers then maps to a spare flip-flop and a hold mux.

EXCISE follows the segment, not the row. The other settings travel with each
row through the arrival and active copies, the floor FIFO, the row and cell
tags, the six-entry skid and excision stages 1 to 3, which would cost about 18
flip-flops and as many muxes. Instead a two-entry queue is written with the
settings register's EXCISE when a segment's first cell reaches the row
statistics, at the same edge that the other settings are taken, and read in
turn as each segment's last cell leaves stage 3. Two entries are enough,
because the statistics of a segment begin only after all but four rows of the
segment before have begun excision (rows_outstanding, section 4.3), and a cell
leaves stage 3 within the few cycles of its read credit. The RTL asserts that
the queue neither overflows nor underflows.

The flag of each channel is gated with the head of the queue after stage 3,
where it selects the gain and enters the flag pipeline to out_flag. The counts
take it ungated. With EXCISE = 0 a flagged channel keeps the gain of 1.0 and
leaves unchanged, since the multiplier returns a sample unchanged at that gain.

14.2 Netlist patch
==================

eco/metal_1_patch.tcl makes the change on the kit-update database by
reconnecting free spares, each taken nearest to the cells that it serves. It
finds the release 1.1 nets by the pins of named cells (the clock gates'
enables, the APB decode gates and the stage 3 flag registers) and stops when
one is missing or named otherwise. The address decode reuses the release 1.1
terms for apb_paddr[7:5] = 0 and apb_paddr[1:0] = 0. The release 1.1 term for
apb_paddr[2:0] = 0 already drives 8 pins, the Liberty fanout limit, so it is
formed again in a spare NOR2. For the same reason each set or reset pin is
taken from the leaf of its reset tree that still has a free load. The loads of each stage 3
flag are sorted by the registers that they reach: the count logic keeps the
flag, and the gain logic and the flag pipeline take the gated flag or its
inverse, where an inverter of the flag serves both. The Q net of every used
spare flip-flop is renamed after the register that it stands for, so that
equivalence pairs it with the release 1.2 netlist. The patch takes the cells
of the following table.

======================================== ================ =====
Function                                 Kind             Count
======================================== ================ =====
Staged, holding and settings registers   sg13g2_sdfbbp_1  3
Queue entries and pointers               sg13g2_sdfbbp_1  4
Hold muxes, prdata select, pslverr clear sg13g2_mux2_1    7
Queue head, gated flags                  sg13g2_mux2_1    5
Address decode, write enable             NAND, NOR, AOI   5
Read term, entry enables, inverted flags NAND, AOI        7
Pointer toggles                          sg13g2_xor2_1    2
Queue head repeaters                     sg13g2_buf_2     3
======================================== ================ =====

Only the nets that the patch touches are routed (eco/metal_2_route.tcl), and
every other net keeps its wires exactly as in the kit-update database. A held
wire over a pin that a touched net must reach is freed and routed again, and
counted. No cell is added, removed, moved or resized, fill and decaps
included.

--------------------------------------
15 Release 1.3 and power
--------------------------------------

Release 1.3 keeps the function, the constraints and every target of release
1.2, and draws at most 90% of release 1.2's power on each of the three
designs. Power is the sign-off command's figure power_mw: the bench's
workload run, func mode, the typical corner (1.20 V, 25 C) with extracted
parasitics, the whole run as the window and the grid fed at the block pins.
No sign-off configuration sets a power option, so these are the command's
defaults, and release 1.3 changes none of them.

15.1 Budget
===========

========================= ============== =============== =============
Design                    Release 1.2    Release 1.3 max Reduction
========================= ============== =============== =============
minnow_im                 74.44 mW       67.0 mW         7.44 mW (10%)
minnow_im_eco             75.72 mW       68.1 mW         7.62 mW (10%)
minnow_im_metal           75.74 mW       68.1 mW         7.64 mW (10%)
========================= ============== =============== =============

Release 1.2's figures are those of its release run, r21. Each sign-off
configuration carries its maximum as a goal on power_mw. Measured on r21's
databases (run record r22), the eight SRAMs draw 21.5 mW, the clock tree 20.0
mW, the registers 23.1 mW, the logic 9.8 mW and leakage 0.15 mW. The budget
takes its reductions where that power is spent without a purpose:

- SRAM reads that the statistics stream makes on odd range bins, whose means
  a 32-entry sorter drops: a quarter of all reads, 6.2 mW with the held
  statistics datapath;
- the excision side path clocked in rows that are not raised, and the rescale
  multiplying samples that are not flagged by 1.0: 4.5 mW;
- a clock tree built from buffers larger than its loads need, balanced with
  pads of sg13g2_buf_8: 3.5 mW;
- spare flip-flops clocked while no ECO uses them: 2.0 mW;
- cells larger than their paths' slack needs, after routing and again after
  the kit update: 0.5 to 1.0 mW.

The expected total, 16.7 mW on the frozen design, is more than twice the
reduction needed, which leaves room for estimates that fall short.

15.2 Statistics reads
=====================

The statistics stream leaves the SRAMs idle on odd range bins and holds its
datapath for them (section 4.2). S makes half of the reads, so the reads of
each SRAM fall by a quarter. The table gives the duty of each SRAM pin in the
bench's workload run, counted on the RTL. Every SRAM has the same duties.

========= =========== ===========
SRAM pin  Release 1.2 Release 1.3
========= =========== ===========
A_MEN     0.5391      0.4493
A_REN     0.3594      0.2696
A_WEN     0.1797      0.1797
========= =========== ===========

The expected saving is 6.2 mW (run record r22), of which 5.9 mW is in the
SRAMs and about 0.3 mW in the 168 log-magnitude registers of the row
statistics and the 128 statistics data registers of the cube control.

15.3 Excision side path and rescale bypass
==========================================

Data, valid bits, raise tags, row and segment marks, flags and counts move
with every advance, as in release 1.2. The side path, which forms the flags,
the target and the gains, serves raised rows alone. Each side stage has its own
clock gate, enabled by advance and the raise tag of the cell that enters the
stage, so a side stage holds while unraised cells pass and the last cell of a
raised row still gets through every side stage behind them. At each advance
the RTL asserts that every side stage which took a raised cell at the advance
before holds the values that the cell brought from the stage ahead of it: the
floor, TARGET_MARGIN and REF_FLOOR at stage 1, the flag limit and REF_FLOOR at
stage 2, the target and log-magnitudes at stage 3 and the gains at stage 4.
The registers inside the log-magnitude units are not compared.

Each rescale unit takes its channel's flag at stage 4 as a scale tag. An
unflagged sample enters the carry-save tree as zero, the partial-product
registers hold, and a delayed copy of the sample enters the quotient register,
sign-extended, in place of the final sum. The select sits directly before that
register, and saturation passes the copy unchanged. The zero is applied to the
sample rather than to the gain, because the Booth selects are the slower input
of the first multiplier stage. The gains hold in unraised rows, which is safe
because every sample of such a row is bypassed. The latency stays seven stages
for every sample.

The registers whose clock changes are listed in the following table, summed
over the four channels.

====== =================================================== ===== ==========================
Stage  Registers                                           Bits  Clocked for
====== =================================================== ===== ==========================
1      floor, TARGET_MARGIN, REF_FLOOR                     30    raised cell entering
1      log-magnitude stage 1                               132   raised cell entering
2      flag limit, REF_FLOOR                               21    raised cell entering
2      log-magnitudes                                      40    raised cell entering
3      target, log-magnitudes                              50    raised cell entering
4      gains                                               52    raised cell entering
5      partial products                                    280   flagged sample entering
5      delayed samples and scale tags (added)              132   every advance
====== =================================================== ===== ==========================

A cell of an unraised row thus leaves 605 registers unclocked and clocks 132
added ones, 473 fewer of the 1,594 excision registers. The change adds eight
clock gates, four for the side stages and one for the partial products of each
rescale unit. In the bench's workload run the side gates are enabled in 8.6%
of the cycles and the partial-product gates in 8.5%.

15.4 Clock tree
===============

The trunk, taps and gate runs of section 9.3 stay as they are. Four changes
take the power of release 1.2's tree (20.0 mW, two thirds of it internal
power of buffers, run record r22) down without widening the spread of its
sinks:

- Each leaf buffer of the tree builder whose sinks are all registers, gates
  or SRAMs is sized to its net: sg13g2_buf_4 up to 120 um of span and
  sg13g2_buf_8 up to 300 um. Release 1.2 had 466 leaf sg13g2_buf_16 and 886
  leaf sg13g2_buf_8, mostly for eight flip-flops within 100 um. A branch
  whose latest sink would end past the tree's latest, or whose sinks would
  spread further apart than those of the widest branch, keeps its buffers.
- Balancing pads are sg13g2_buf_2, at a quarter of the internal energy and a
  third of the input capacitance of sg13g2_buf_8. The last pad of each chain
  takes the master of the branch driver, so that the branch keeps its drive.
  The step is taken as 0.12 ns, the delay of a pad into a pad, and later
  passes add what the first left short.
- A gated net whose registers in the centre region leave a gap of more than
  400 um is split there, and each part gets its own run from the gate.
- The spare flip-flops of each region hang on a clock gate below their tap.
  The centre region's spares are split into four quadrants, each with its
  own gate. A gate's enable pin takes scan_en and its test pin a low tie, so
  the spares take no clock in function and shift as before. A high tie stands
  beside each gate. A metal-only ECO that uses a spare flip-flop moves its
  gate's enable from scan_en to that tie.

15.5 Power recovery
===================

After global routing, and again in the kit-update ECO on the updated views
with the banned cells as dont_use, cells on paths with more than 0.2 ns of
setup slack are taken down in size. Slew and capacitance are repaired again
over the smaller drivers. In the ECO the recovery comes ahead of the repair
of limits on extracted nets and of setup and hold.

15.6 Closing stage
==================

The flow repairs hold on global-route estimates with a margin of 0.1 ns. On
a few short scan hops from the output buffer to the banks' capture
registers, extraction at the fast corner took 0.125 ns more than that (r25:
-0.025 ns). The frozen design therefore ends with a closing stage that runs
the ECO's extraction, repair and routing scripts on the routed database with
the kit as installed: hold is repaired on extracted parasitics with a margin
of 0.05 ns, setup and limits as in the ECO, and every signal net is routed
again. The closing stage recovers no power. With every wire taken off ahead
of the route, a recovery there was judged on placement estimates, and on
r25's database it left a write-data path 0.06 ns short of setup and seven
nets over their capacitance limit.
