.. ============================================================================
.. r12_scan_mode_and_write_data.rst  Scan-out gates at the pins
.. ============================================================================

=================================================
r12 Scan-out gates at the pins, write-data drive
=================================================

Commit f7f4090, cloned afresh, ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record``. The run was stopped in the frozen design's DRC and
the ECO's routing stage, once the timing reports of the sign-off command had
been read, because r13 followed at once.

1 Changes
=========

- The scan_out gates stand at their pins, beside the scan_mode port, behind
  a buffer at each last flop.
- All 256 column write-data registers are sg13g2_sdfrbpq_2 (FLW-0508, 128
  changed).
- A POST_GLOBAL_ROUTE hook repairs the design again after the antenna
  diodes of the global-route step (FLW-0801: no pin left over its fanout
  limit).

2 Result
========

The slew and capacitance misses of r11 were gone at every corner. The
sign-off's reports held one fanout miss, in func and shift at every corner::

    clkbuf_2_3_1_u_in_buffer/pop_clk_centre_1_1_net/X      8     10     -2 (VIOLATED)

The leaf net drove six write-data registers, two at y = 495 um and four at
y = 1,390 um, from a buffer between them, and the router's antenna repair
after detailed routing added four diodes to its 900 um of wire. The clock
gate's registers fall into the centre zone of the tree in both halves of the
die, and six sinks make a single leaf. From r13 on, a leaf whose registers
leave a gap of more than 500 um is split at the gap after the tree is built;
on r12's tree that takes this leaf and the two other pop_clk_centre leaves,
and nothing else.

The run was stopped before the sign-off command printed its verdict. This
commit still held two faults found in r11 (the gate drove the port, and the
fault whose clean run lacked its database), whose fixes came with r13. The
ECO's starting report on this database
gave func setup +0.614 ns at slow, hold +0.015 ns at fast and no slew,
capacitance or fanout miss with the updated kit.
