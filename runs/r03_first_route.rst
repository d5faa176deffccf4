.. ============================================================================
.. r03_first_route.rst  First pass to GDS with the designed clock tree
.. ============================================================================

==================================================
r03 First pass to GDS with the designed clock tree
==================================================

Commits c1ad601 to 7b9ec01 (radix-4 rescale, bank regions, designed tree),
``make -f flow/flow.mk finish`` with 8 threads, about 25 minutes from
synthesis to GDS. The run was started twice.

1 First start: stock tree, repair after global routing
=======================================================

With the stock tree the post-CTS repair inserted 6,101 hold buffers and left
setup at -2.2 ns on scan paths between branches 3 ns apart. The repair after
global routing then pushed the design to 49,809 cells and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 121 GRT-0232

The initial global route of the same database had no overflow, so the cause
was the hold repair of a bad tree, not the floorplan.

2 Second start: bank regions and designed tree
==============================================

The second start took the bank regions and the designed tree (r02 lists the
stock tree's figures). From the tree step::

    [INFO FLW-0402] Balancing pass 1: sinks from 1.005 to 2.251 ns
    [INFO FLW-0402] Balancing pass 2: sinks from 1.911 to 2.251 ns
    [INFO RSZ-0032] Inserted 157 hold buffers.

Global routing ended with no overflow (4.36 m of wire), detailed routing took
12 min 17 s and left no violation, and the antenna check found none. The final
report of the flow (slow corner, nominal extraction)::

    worst slack max -0.24
    tns max -0.61
    Endpoint: g_bank[1].u_bank/men_falling$_DFF_NN0_ (recovery check against rising-edge clock clk')

The table gives the figures of the two starts.

================================ ================ ====================
Figure                           First start      Second start
================================ ================ ====================
Hold buffers after the tree      6,101            157
Setup WNS after the tree (ns)    -2.2             +0.05 margin met
Global route overflow            0, then failed   0
Detailed route violations        -                0
Final setup WNS (ns)             -                -0.24 (recovery)
================================ ================ ====================

3 Findings and fixes
====================

- The only setup miss was the recovery of the falling-edge men, wen and ren
  registers of the banks, released by the clk reset synchroniser half a cycle
  before the falling edge across the die. These registers copy reset request
  registers on every falling edge, so they no longer take the reset
  (commit after 7b9ec01).
- The sign-off command could not read the netlist written from this database:
  the tree hook had named each buffer's output net after the buffer, and
  Verilog cannot hold a net and an instance of one name. The hook now adds a
  suffix, and the post-tree script renames any such net.

The layout picture of this run is ``r03_final.png``.
