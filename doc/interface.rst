.. ============================================================================
.. interface.rst  Ports, registers and port behaviour of minnow_im
.. ============================================================================

===================
minnow_im interface
===================

minnow_im takes range-Doppler cells from the Doppler FFT on a valid/ready
stream, removes interference from them, and passes them on to detection on a
second valid/ready stream, one segment of 4,096 cells at a time. Settings and
per-segment counts are reached through an APB3 slave on its own clock. This
document gives everything that can be seen at the ports of the top module
minnow_im (parameter SORT_ENTRIES = 32, as built and verified).

--------
1 Ports
--------

The ports are listed in the table. The budget is the delay outside the block,
counted from the mean clock arrival at the block's registers. The block has the
rest of the period less 0.3 ns of setup uncertainty. Every port is driven by
and loaded as sg13g2_buf_4 with 15 fF.

=================== ===== ====== ========= =============== ====== ==========
Port                Dir   Width  Clock     Group           Edge   Budget
=================== ===== ====== ========= =============== ====== ==========
clk                 in    1                clocks, resets  south
rst_n               in    1      async     clocks, resets  south
pclk                in    1                clocks, resets  south
presetn             in    1      async     clocks, resets  south
in_valid            in    1      clk       input stream    west   4.0 ns
in_ready            out   1      clk       input stream    west   4.0 ns
in_data             in    128    clk       input stream    west   4.0 ns
out_valid           out   1      clk       output stream   east   5.0 ns
out_ready           in    1      clk       output stream   east   5.0 ns
out_data            out   128    clk       output stream   east   5.0 ns
out_flag            out   4      clk       output stream   east   5.0 ns
apb_psel            in    1      pclk      register port   south  11.0 ns
apb_penable         in    1      pclk      register port   south  11.0 ns
apb_pwrite          in    1      pclk      register port   south  11.0 ns
apb_paddr           in    8      pclk      register port   south  11.0 ns
apb_pwdata          in    32     pclk      register port   south  11.0 ns
apb_prdata          out   32     pclk      register port   south  11.0 ns
apb_pready          out   1      pclk      register port   south  11.0 ns
apb_pslverr         out   1      pclk      register port   south  11.0 ns
scan_en             in    1      static    scan            south  shift mode
scan_mode           in    1      static    scan            south  shift mode
scan_in             in    8      see text  scan            south  shift mode
scan_out            out   8      see text  scan            south  shift mode
=================== ===== ====== ========= =============== ====== ==========

in_ready, out_valid, out_data and out_flag come straight from registers.
in_valid and out_ready reach registers through one level of logic at most.

scan_en and scan_mode are both 0 in the functional mode and both 1 in the shift
mode. scan_in[0] and scan_out[0] belong to chain 0, which holds the pclk
flip-flops, and bits 1 to 7 to the clk chains 1 to 7. Their budgets are set in
the shift constraints. scan_out is 0 while scan_mode is 0.

--------
2 Cells
--------

A cell carries one complex sample of each of the four receive channels. The
table gives the bits of channel c (0 to 3).

================== =========================================
Bits               Content
================== =========================================
[32c+31 : 32c+16]  I of channel c, signed 16 bits
[32c+15 : 32c]     Q of channel c, signed 16 bits
================== =========================================

Output cells use the same format in out_data, and out_flag[c] is the flag of
channel c. A flag of 1 means that the sample was rescaled. A cell with all
flags 0 leaves unchanged.

Cells arrive in range-major order, at input position p = r * 64 + d for range
bin r and Doppler bin d. They leave in Doppler-row order, at output position q
= d * 64 + r. Segments follow each other with no marker. The first cell
accepted after rst_n is input position 0 of a segment, and the output starts
with output position 0 of that segment.

---------------------
3 Stream handshakes
---------------------

A cell moves at a rising clk edge at which valid and ready are both 1. The
rules below hold for both streams.

- in_ready does not depend on in_valid in the same cycle, and out_valid does
  not depend on out_ready in the same cycle.
- The block does not require in_valid to stay 1 until a transfer.
- Once out_valid is 1, it stays 1 and out_data and out_flag stay unchanged
  until the transfer, unless rst_n is asserted.
- in_ready and out_valid are 0 while rst_n is low and for two clk cycles after
  it rises.

In steady state in_ready falls for one cycle in 65 and for about 15 cycles at
each segment start, and out_valid does the same while out_ready is held high.
in_ready also falls when the cube memory holds a full segment that the output
has not yet taken. With out_ready held low, in_ready stays 0 once 4,108 to
4,115 accepted cells have not left the output, or 4,100 if no set has arrived
since rst_n. No cell is lost or repeated for any pattern of in_valid and
out_ready.

-------------
4 Registers
-------------

The registers are 32 bits wide at byte addresses on apb_paddr[7:0]. The table
gives the register map. Settings are in units of 1/64 octave apart from K.

======= ============== ====== ======= ====== ==============================================
Address Name           Access Bits    Reset  Meaning
======= ============== ====== ======= ====== ==============================================
0x00    K              RW     [5:0]   16     floor entry index, used as min(K, SORT_ENTRIES - 1)
0x04    RAISE_MARGIN   RW     [9:0]   192    a row is raised when its floor exceeds
                                             REF_FLOOR by more than this
0x08    TARGET_MARGIN  RW     [9:0]   128    a sample is flagged when it lies less than
                                             this above the floor
0x0C    REF_FLOOR      RW     [9:0]   512    reference floor, also the cap of the target
0x10    COMMIT         W      [0]     0      write 1: send the four settings as one set
                       R      [0]     0      1: a commit is pending
0x14    COUNTS         RO     [31:0]  0      counts of the last completed segment
======= ============== ====== ======= ====== ==============================================

The fields of COUNTS are listed in the table.

======== ================= ==============================================
Bits     Field             Meaning
======== ================= ==============================================
[31:22]  segment number    segments completed since rst_n, modulo 1,024,
                           0 for the first
[21:15]  raised_rows       0 to 64
[14:0]   flagged_samples   0 to 16,384
======== ================= ==============================================

Unused bits read 0, and writes to them are ignored. The settings registers read
back the staged values, not the set in use. Reads have no side effects.

-----------------------
5 Configuration commit
-----------------------

Writing a settings register changes nothing in the data path. A write of 1 to
COMMIT bit 0 sends the four staged values to the clk domain as one set. The set
takes effect at the first segment that the statistics stream starts after the
set has arrived in clk, and every row of that segment is judged and rescaled
with it. A write of 0 to COMMIT has no effect.

The segment boundary inside the block is not visible at the ports, so the rule
for checking is as follows. A set that has arrived in clk before input position
4,032 of segment n has been accepted is used from segment n on at the latest. A
set is never used for part of a segment, and a later segment never uses an
older set than an earlier segment. A set arrives in clk within one pclk cycle
and four clk cycles after the pclk edge that completes the COMMIT write, or
after the end of an earlier transfer (below).

COMMIT bit 0 reads 1 from the pclk edge that completes the commit write until
the set has been acknowledged by clk. It reads 0 again within five pclk cycles
and four clk cycles of that edge when no transfer is under way. The automatic
commit of the reset values after presetn, and the transfer that clk requests
after rst_n, do not set it.

-----------
6 Counts
-----------

COUNTS is updated as one 32-bit word within four pclk cycles and two clk cycles
after the segment's last cell has passed the counting stage of the excision
pipeline. When out_ready is low, this can happen before the segment's last
cells have left the output. A read never mixes two segments.

---------------
7 APB timing
---------------

The register port is an APB3 slave on pclk. An access has a setup phase
(apb_psel = 1, apb_penable = 0) and an access phase (apb_psel = 1, apb_penable
= 1), and completes at the rising pclk edge of the access phase at which
apb_pready = 1. A write takes effect at that edge. apb_prdata and apb_pslverr
are valid in the access phase while apb_pready = 1.

apb_pready is 1 whenever the pclk logic is out of reset, so an access takes two
pclk cycles with no wait states. It is 0 while presetn is low and for two pclk
cycles after presetn rises, and an access in that window waits.

apb_pslverr is 1 in the cases below. Such an access writes nothing and reads 0.

- apb_paddr is not one of the six addresses of section 4, including addresses
  that are not a multiple of 4.
- A write to COUNTS.

-------------------------
8 Resets at the ports
-------------------------

Each reset is asserted asynchronously and released through a synchroniser on
its own clock. The table gives what each reset does alone and its minimum
length, which also holds with both resets together. The other clock must run
during a reset.

========================= ========================================= =========================================
Item                      rst_n                                     presetn
========================= ========================================= =========================================
Minimum length            16 clk cycles (160 ns)                    4 pclk cycles (100 ns)
Ports held                in_ready = 0, out_valid = 0 until two     apb_pready = 0 until two pclk cycles
                          clk cycles after release                  after release
Cleared                   streams, cube memory state, clk copy of   every register to its reset value,
                          the configuration, count state            COUNTS to 0
Kept                      APB registers and COUNTS                  the data streams and the set in use
Cells                     accepted but not yet delivered are lost   not disturbed
After release             the last committed set (or the reset      the reset values are committed and take
                          values if none since presetn) is sent     effect at the next segment that the
                          again. No segment starts before it        statistics stream starts
                          arrives. The segment number restarts
                          at 0
First cycle after release in_valid is not accepted (in_ready = 0),  an access waits (apb_pready = 0) and then
                          out_valid = 0. An APB access completes    completes against the reset values.
                          normally                                  The streams run on
========================= ========================================= =========================================

presetn must be asserted at power-up together with rst_n, because the pclk
holding registers have no reset and receive their first values from the
automatic commit after presetn. After both resets the first segment uses the
reset values.

--------------
9 Throughput
--------------

The figures below hold with in_valid and out_ready held high.

=============================== ================================================
Quantity                        Value
=============================== ================================================
Cells per segment               4,096
Segment time, steady state      about 4,175 clk cycles, at most 4,500
Frame of twelve segments        about 50,100 clk cycles (0.501 ms)
Input and output rate           one cell per cycle apart from one cycle in 65
                                and about 15 cycles at each segment start
=============================== ================================================

The latency from input to output is about one segment and is not specified
further. The workload run of the testbench measures the segment time.

-------------------------
10 Concurrent requests
-------------------------

Where requests can meet on one register, address or resource, the outcome is
given in the table.

================================== ==========================================================
Case                               Outcome
================================== ==========================================================
Settings written while a segment   Only the staging registers change. Every segment keeps
runs or at a segment boundary      the set it started with.
COMMIT while a segment runs or     The set takes effect at the first segment that the
at a segment boundary              statistics stream starts after it arrives (section 5).
COMMIT while an earlier set is in  The commit is remembered and sent as soon as the transfer
transfer                           ends, with the values staged at that time. Several such
                                   commits are sent as one set. COMMIT reads 1 until that
                                   set is acknowledged.
Settings written during a          The set in transfer is not changed. The new values are
transfer                           sent by the next commit, or by a remembered commit whose
                                   transfer has not yet started.
COUNTS read while it updates       The read returns the whole previous word or the whole new
                                   word. Which one is free.
Segment closing while a count      The new word waits and is sent when the transfer ends. If
transfer is under way              several segments close meanwhile (only while presetn holds
                                   the pclk side or pclk is stopped), only the newest is
                                   sent, and the segment number in COUNTS shows the gap.
presetn during a count transfer    After release COUNTS reads 0 or the word in transfer, and
                                   from the next segment on the counts of each segment.
presetn during a configuration     clk applies the set in transfer, whole, or does not
transfer                           receive it; it never applies a mix of that set and the
                                   reset values. The reset values follow and take effect
                                   as for presetn alone.
rst_n during a configuration       After release clk receives the set that was in transfer,
transfer                           followed by any remembered commit.
COMMIT while rst_n is low          Sent after release, with the values staged at the commit
                                   or those staged when the resend of section 8 ends. Which
                                   one is free.
APB access in the first pclk       The access waits while apb_pready = 0 and then completes
cycle after presetn                against the reset values. COMMIT reads 0 unless a
                                   commit has been written since.
APB access in the first pclk       Completes normally with no wait state. COUNTS holds the
cycle after rst_n                  word of the last segment completed before rst_n.
in_valid in the first clk cycle    Not accepted, because in_ready is 0. The first accepted
after rst_n                        cell is input position 0 of a segment.
W and E on one cube address        E reads the old cell at least one cycle before W writes
                                   the next segment's cell, so the output always carries
                                   the cell of its own segment.
================================== ==========================================================

----------------------------------
11 Release 1.2: excision control
----------------------------------

Release 1.2 adds the register CONTROL, whose bit EXCISE turns the rescaling
off while the rows are still judged and counted. This function exists only in
the metal-only ECO design (minnow_im_metal). The frozen design (minnow_im) and
the kit-update ECO (minnow_im_eco) keep the release 1.1 function of sections 1
to 10, in which address 0x18 is unused and answers with apb_pslverr.

11.1 CONTROL register
=====================

The register is given in the table in the form of section 4.

======= ============== ====== ======= ====== ==============================================
Address Name           Access Bits    Reset  Meaning
======= ============== ====== ======= ====== ==============================================
0x18    CONTROL        RW     [0]     1      EXCISE. 1: samples of raised rows are
                                             rescaled. 0: every cell leaves unchanged
======= ============== ====== ======= ====== ==============================================

Bits [31:1] read 0, and writes to them are ignored. Neither a read nor a write
of 0x18 sets apb_pslverr. The register port of minnow_im_metal therefore has
seven addresses, and apb_pslverr (section 7) is 1 for every other address.
apb_paddr is decoded on all eight bits, so 0x19 to 0x1B, 0x1C and the addresses
that differ from 0x18 only in apb_paddr[7:5] still err and never reach
CONTROL. A write to CONTROL is not a commit and leaves COMMIT unchanged.

11.2 EXCISE as a setting
========================

EXCISE is a fifth setting beside K, RAISE_MARGIN, TARGET_MARGIN and REF_FLOOR.
It is staged, CONTROL reads back the staged value, and presetn sets it to 1. A
write of 1 to COMMIT sends it to clk together with the other four as one set.
Every rule of sections 5 and 10 holds for the five settings as it holds for
the four. A segment is judged, rescaled and counted with one set, EXCISE
included, and a set never changes EXCISE for part of a segment. After rst_n
the last committed set is sent again with its own EXCISE, even when another
value has been staged since. The automatic commit after presetn sends
EXCISE = 1 with the other reset values.

For checking, a set that arrives in clk after input position 128 of segment n
has been accepted is never used for segment n - 1. By then the cells of n - 1
are leaving the cube memory (section 10, W and E on one cube address), so that
segment has already started with its set. Together with the rule of section 5
this fixes the set of every segment apart from one whose input position 4,032
is accepted within a few clk cycles of the set's arrival.

11.3 Segments with EXCISE = 0
=============================

With EXCISE = 1 in the set that a segment uses, the block behaves exactly as in
release 1.1. With EXCISE = 0, every row of the segment is judged and every flag
is found as with EXCISE = 1, and COUNTS gives the same raised_rows and
flagged_samples. Every cell of the segment leaves with its 128 data bits as
they arrived and with out_flag = 0, so flagged_samples then counts flags that
out_flag does not show. The cells still leave in Doppler-row order, the input
cell at position p = r * 64 + d at output position q = d * 64 + r.

Latency, throughput and the stream handshakes of section 3 do not change. The
segment time in steady state is the same as with EXCISE = 1 (section 9, at
most 4,500 clk cycles). The first output of a segment that enters an empty
block follows its first input by the same number of clk cycles as with
EXCISE = 1, within the three cycles that the excision stream may wait for the
slot of the statistics stream (specification, section 4.3).
