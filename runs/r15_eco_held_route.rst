.. ============================================================================
.. r15_eco_held_route.rst  ECO route beside the signed-off wires
.. ============================================================================

==========================================
r15 ECO route beside the signed-off wires
==========================================

Stage 4 of the kit-update ECO routes all 40,735 signal nets again, although
r13 touched only 10,798 (nets with a pin on a replaced, resized, moved or new
cell). The full reroute keeps 16,128 of the 29,937 routed untouched nets of
r13 equal to the frozen 6_final.odb. r15 tried once more to route only the
touched nets and keep every other wire. It ran on copies of r13's
eco_3_repair.odb with 4 threads, outside the flow's make targets, and was
judged on the touched nets alone.

1 Why the earlier route broke the wires
========================================

The route of r10 (touched nets unrouted, every other net left with its wires)
was run again for two passes. global_route wrote guides for 40,713 nets, and
the router loaded all 40,735 with 3,426,542 um of wire, so it took the kept
wires as its own routes, free to rip up, not as obstructions::

    [INFO DRT-0199]   Number of violations = 11488.     (pass 1)
    [INFO DRT-0199]   Number of violations = 2976.      (pass 2)

After two passes 22 untouched nets differed from the frozen database, all of
them clock nets (clk_trunk_west0_1_net, the other trunks, and pop_clk and
entry_clk branches), and the rerouted trunks made 56 of the violations. Of the
pass-2 violations, 2,177 set a touched net against an untouched one, 405 a
touched net alone, 89 two touched nets and 170 no touched net. The 292,932
violations and the DRT-1010 stop of r10 did not come back on r13's database.

2 Untouched wires held
======================

In the attempt, each of the 29,915 routed untouched nets was made special,
with its shapes copied as special wires and its own wire set aside, and the
touched nets were routed alone (GRT-0014: 10,798 nets routed). The stored
guides of the held nets had to be dropped, or the router stopped with
``[ERROR DRT-0218] Guide is not connected to design for net
u_excise/_1060_``. Holding the wires and setting them back without a route
returned 29,937 of 29,937 untouched nets equal to 6_final.odb.

The detailed route of the touched nets did not converge:

============================ ======== ======= ======= ======= ======= =======
Pass                         1        2       3       4       5       6
============================ ======== ======= ======= ======= ======= =======
Violations                   14,144   8,617   8,240   3,476   2,877   2,636
============================ ======== ======= ======= ======= ======= =======

Pass 5 left 1,434 shorts and 1,438 spacing violations on Metal2. 1,368 of the
shorts lie between a held wire and a touched net at a pin of a changed cell,
mostly sg13g2_buf_2 (1,650 violations near such pins) and sg13g2_inv_2 (210),
with 609 held nets involved. The cause is in the placement, not in the router.
1,030 Metal1 pins of changed cells lie under Metal2 wires of untouched nets:
712 on cells resized in place (sg13g2_inv_1 and sg13g2_buf_1 to drive 2, whose
pins move) and 318 on the 2,667 cells that legalization moved. No held wire
overlaps or crowds a Metal1 pin, but the router can reach these pins only
through Metal2 that a held net occupies, and only moving the held wire clears
it.

The route was stopped during pass 7, because the count had levelled off and 30
passes would have taken about two hours. Its antenna repair, fill, stage
outputs and sign-off were not run.

3 Outcome
=========

The attempt fails the condition that every untouched net keeps its frozen
wires. Stage 4 keeps routing every signal net, and the README keeps the
weakness with this cause. A route that also frees the untouched nets whose
Metal2 covers a pin of a changed cell (609 nets in the shorts of pass 5)
would keep the rest of the frozen wiring. It was not tried.

========================== ===================== ==============================
Route                      Untouched nets kept   Result
========================== ===================== ==============================
All nets again (r13)       16,128 of 29,937      0 violations, signed off
Touched, rest regular      29,915 of 29,937      2,976 after pass 2, stopped
Touched, rest held         29,937 of 29,937      2,636 after pass 6, stopped
========================== ===================== ==============================
