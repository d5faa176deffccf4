.. ============================================================================
.. r02_sort32_stock_tree.rst  32 sorter entries and the stock clock tree
.. ============================================================================

==============================================
r02 32 sorter entries and the stock clock tree
==============================================

Commit a4bd5fc (flow through ``make -f flow/flow.mk cts``), 8 threads.

1 Sorter size
=============

Synthesis with SORT_ENTRIES at 32 gave 33,662 cells against 36,206 at 64
(u_row_stats fell from 11,061 to 7,497 cells). The specification sets
SORT_ENTRIES from the first synthesis so as to come nearest 31,000 placed
cells, so it is 32 from this run on. The placed design held 39,693 cells.

With ideal clocks the placed design met setup at the slow corner under the
flow SDC (WNS 0.00 ns, TNS 0.00 ns).

2 Stock clock tree
==================

The stock tree (sink clustering of 8, buffers every 100 um, sg13g2_buf_16)
missed both clock targets by far. From the CTS log at the slow corner with
placement parasitics::

    rise -> rise   1.05 ns  u_in_buffer/count[2]/CLK
                   3.94 ns  g_bank[2].u_bank/u_sram_hi/u_macro/A_CLK
    fall -> rise   1.15 ns  g_bank[0].u_bank/addr_falling[2]/CLK
                   5.02 ns  g_bank[0].u_bank/din_falling[75]/CLK

The builder put the eight SRAM clock pins on a tree of their own (63 sinks)
and the 404 registers and clock gates on another, and it built 70 subtrees
behind the clock gates without balancing them against the ungated registers.
Timing repair after the tree then inserted 1,002 hold buffers, and setup ended
at +0.089 ns.

Insertion (3.94 ns against 2.7 ns) and skew (2.89 ns against 0.6 ns) stay
open until the designed tree of the plan replaces the stock one.
