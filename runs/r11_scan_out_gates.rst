.. ============================================================================
.. r11_scan_out_gates.rst  Gated scan outputs and the dead-tree sweep
.. ============================================================================

=============================================
r11 Gated scan outputs and the dead-tree sweep
=============================================

Commit 375ed11, cloned afresh, ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--record``. The run was stopped during the ECO's sign-off, once
the frozen design's verdict was known.

1 Changes
=========

- The stitch joins the scan-enable pins to the scan_en port buffer's net and
  removes the 711 cells that the stitch left without loads (FLW-0506).
- Each scan_out is driven by an sg13g2_and2_2 with scan_mode, placed beside
  the last flop of its chain.
- The project checks add a four-state simulation of the routed netlists.

2 Result
========

The frozen design failed two checks of the sign-off command::

    FAIL  electrical   10 of 19 items passed, 114 s
            fail slew/func/slow_1p08V_125C: 38 pins over; worst scan_out_gate_7/B 2.838 ns (at most 2.507), ANTENNA_43/A 2.838 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_in_buffer/write_data_west[67]$_DFF_P_/Q 412.2 fF (at most 300)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    ERROR faults       4 of 5 items passed, 120 s
            error control_reset_cut: the command fails without the fault
    figures: [...] cell_area_um2=7.4429e+05 wire_length_um=3.4196e+06 power_mw=71.652 period_ns=10 setup_slack_ns=0.69097 hold_slack_ns=0.019691
    SIGNOFF FAIL minnow_im (not signed off): 28 passed; failed: electrical, faults; not applicable: frozen, rebuilt, levels, record

Every project check passed on the frozen database, the four-state simulation
of its netlist included. The causes:

- scan_mode is a case-analysis constant in the flow, so the resizer never
  buffers its net, and the new gates at the chain ends stretched it across
  the die (1.04 pF in the flow's extraction). In r12 the gates moved to the
  scan_out pins beside the scan_mode port.
- The gate drove the port directly, which the port-buffer item rejects. In
  r13 a buffer follows each gate.
- The write-data register of column bit 67 drove both banks of the west
  column through 412 fF with sg13g2_sdfrbpq_1. The 256 nets of this kind
  extract at 320 to 367 fF in r10 and r11, so from r12 on every one of these
  registers is an sg13g2_sdfrbpq_2 (limit 600 fF).
- The fault's build wrote a new database, which the run without the fault
  does not have. From r13 on it overwrites the routed database, as the other
  faults do.

The ECO on this database ended with 45 slew misses on the scan_mode net,
which no stage of the ECO repairs, and the same port-buffer miss. Its setup
slack at slow was +0.640 ns, hold at fast +0.046 ns, clk insertion 2.358 ns
and skew 0.496 ns (ECO report). It sized up the write-data register of bit
67 in its repair stage, so the capacitance miss did not remain.
