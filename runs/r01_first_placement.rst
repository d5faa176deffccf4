.. ============================================================================
.. r01_first_placement.rst  First full-size placement, 64 sorter entries
.. ============================================================================

==================================================
r01 First full-size placement (SORT_ENTRIES = 64)
==================================================

Commit 03b4fb4, ``make -f flow/flow.mk place`` with 8 threads, 9 min 12 s from
synthesis to detailed placement.

1 Result
========

The first synthesis of the whole RTL gave 36,206 cells (2,516 of them
buffers, 47 tie cells) against the planned 31,000 placed cells. The cells by
unit are listed below, from ``synth_cells_by_unit.txt``.

=================== ======= ======== =====
Unit                Cells   Buffers  Ties
=================== ======= ======== =====
u_excise            17,815  785      13
u_row_stats         11,061  1,166    6
u_out_buffer        2,259   278      1
u_cube_ctrl         2,124   212      1
u_in_buffer         1,338   58       1
g_bank[0..3]        4 x 279 0        4 x 5
u_apb_regs          217     9        0
u_cdc_handshake     195     0        1
top and wrappers    81      8        4
=================== ======= ======== =====

After placement the design held 43,870 standard cells, 6,434 scan flip-flops
and 949 shared tie cells. The core came out at 2,844.96 x 1,893.78 um (aspect
1.502) at 52.0% starting utilization, with SRAM channels of 272 and 276 um.

The flow's own slack after global placement was -5.06 ns, and -5.81 ns after
resizing, at the slow corner with ideal clocks.

2 Diagnosis
===========

The worst path ran from the scan_en port through a fan-out tree of about 1,000
buffers to the SCE pins of the clock gates on the inverted bank clock::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_bank[3].u_bank/u_din_gate/u_cell (rising clock gating-check end-point clocked by clk')
      9.711   data arrival time
      3.953   data required time
     -5.758   slack (VIOLATED)

scan_en is held constant in both sign-off modes, so this path is never timed
at sign-off. The flow SDC left it free so that the scan data pins keep their
arcs for hold repair, which also timed the enable's own fan-out. Paths from
scan_mode and the reset ports through the reset-synchroniser bypass to
apb_pready and apb_pslverr failed for the same reason.

3 Fix
=====

The flow SDC now holds scan_mode at 0 (as func does) and carries a false path
from scan_en, with the reason beside it. The shift mode holds both resets
inactive by case analysis. The scan port budgets went from 2.5 ns to 1.0 ns.

With these constraints the same placed database had no setup violation at
the slow corner with ideal clocks (worst group slack +0.47 ns on the APB read
path). The cell count led to the sorter size of r02.
