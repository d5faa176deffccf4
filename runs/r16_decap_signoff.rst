.. ============================================================================
.. r16_decap_signoff.rst  First full run with decaps in both designs
.. ============================================================================

==============================================
r16 First full run with decaps in both designs
==============================================

Commit 47e4fe8, cloned afresh into an empty build folder, ``make signoff
FLOW_THREADS=8``. flow/fill.tcl places the decaps at the end of detailed
routing, and the ECO refills its rows with the same script after its route.
Everything before detailed routing is as in r13.

1 Frozen design
===============

The fill step reported::

    [INFO FLW-0901] Decaps placed: 170309 sg13g2_decap_8, 8389 sg13g2_decap_4; Metal1 spacing 0.180 um; decaps removed beside a facing master: 0

The sign-off command gave ``SIGNOFF PASS minnow_im: 31 passed`` (the record
check against r13's figures included), and every project check passed. The
routed design is that of r13 with the decaps added. Slack, clock figures and
the placed cell count are unchanged. The decaps add 0.138 mW of leakage, as
section 11.1 of the specification derives, and the static drop fell on VDD.

================================ ================ ================
Figure                           r13              r16
================================ ================ ================
Decaps (sg13g2_decap_8, _4)      none             170,309 and 8,389
Decap capacitance (spec. 11.1)   none             6.83 nF
Setup slack, func, slow (ns)     +0.656           +0.656
Hold slack, fast (ns)            +0.041           +0.041
Power, typical (mW)              71.858           71.996
Leakage power (mW)               0.017            0.155
Static IR drop, VDD              0.126 %          0.102 %
Static IR drop, VSS              0.068 %          0.070 %
DRC, routing, LVS, antennas      clean            clean
DRC time (s)                     2,065            2,820
================================ ================ ================

The routing check took 1,730 s against 489 s in r13, with the decaps' Metal1
in the trace. Both times of r16 were taken with the flow of r17 running
beside it.

2 Kit-update ECO
================

Stage 4 routed the ECO as before (0 routing and antenna violations, func setup
+0.602 ns at slow and hold +0.063 ns at fast in its report) and refilled the
rows::

    [INFO FLW-0901] Decaps placed: 8534 sg13g2_decap_4, 168934 sg13g2_decap_8; Metal1 spacing 0.180 um; decaps removed beside a facing master: 0

The grown cells took the place of 1,375 sg13g2_decap_8, and 145 more
sg13g2_decap_4 fill the rest of those gaps, so the ECO keeps 6.78 nF, 0.8 %
less than the frozen design. Every project check passed on the ECO database
(check_banned: 240,562 instances, none banned).

The ECO's sign-off did not finish. The kernel's out-of-memory killer stopped
it after its gatesim check, with every check up to then passed, because the
sign-off of the release run r17 ran beside it on the same machine::

    Out of memory: Killed process 30598 (python3) total-vm:10748500kB, anon-rss:5615364kB
    /bin/bash: line 4: 30598 Killed                  signoff run signoff/minnow_im_eco.toml

``make signoff`` ended with status 1. The ECO's drc, lvs and routing checks
were not run in r16. r17 repeats the same design and gives them.
