.. ============================================================================
.. r08_scan_inputs_and_fanout.rst  Scan-input buffers, tree fanout, scan_en
.. ============================================================================

================================================
r08 Scan-input buffers, tree fanout and scan_en
================================================

Commit 6c66d4f, cloned afresh, ``make finish FLOW_THREADS=8``, then
``signoff run --only timing``. Nothing else was run on this layout, because
r09 followed it at once.

1 Changes
=========

- The stitch step puts an sg13g2_buf_4 at each scan_in pin, as it does at
  each scan_out pin.
- After the tree builder, every clock net with more than 8 loads is split by
  angle around its driver into groups of at most 8, each under a buffer of the
  driver's master at its centre. The tree builder had driven all sixteen
  fourth-level buffers of five small gated nets straight from their root
  buffer (``FLW-0408 Split 5 clock nets with more than 8 loads``).
- The shift SDC leaves scan_en free, so its tree is timed at the shift period.

2 Result
========

The fanout and port-buffer rows no longer failed, and neither did the
parasitics row (the net of r07 was routed differently). Slack passed in both
modes; the worst scan_en path, to a pclk register under the 10 ns limit
between the clocks, had +3.51 ns at slow. One capacitance miss remained::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank/din_falling[9]$_DFF_P_/Q 607.8 fF (at most 600)

Like din_falling[71] in r07, the pin drives the next flop of its chain across
an SRAM row, and the router takes that hop round the SRAM's end. r09 changes
the chain order and the wire estimates.
