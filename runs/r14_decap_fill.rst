.. ============================================================================
.. r14_decap_fill.rst  Decap cells in the fill of r13's routing
.. ============================================================================

=====================================
r14 Decap cells in the fill of r13
=====================================

Up to release 1.0 the rows held plain fillers only, on the ground that decap
cells break the Metal1 spacing rule beside some cells. No run record stood
behind that. r14 tests it on the routed database of r13 (commit c109c14): the
fill step of the flow was run again with the kit's decap cells in the list
(sg13g2_decap_8, sg13g2_decap_4, sg13g2_fill_2 and sg13g2_fill_1, as the
platform's default), followed by the final report and the GDS, and the
sign-off command judged the result with ``--only drc`` and ``--only
routing,lvs``. Nothing else of r13 changed.

1 Result
========

The fill placed 170,309 sg13g2_decap_8 and 8,389 sg13g2_decap_4 cells, and
no rule broke:

====================== ========================= =========
Check                  Items                     Time
====================== ========================= =========
drc (extra rules)      3 of 3 passed, 0 markers  2,085 s
routing                6 of 6 passed             1,247 s
lvs                    10 of 10 passed           719 s
====================== ========================= =========

The sign-off lines read::

    PASS  drc          3 of 3 items passed, 2085 s
    PASS  routing      6 of 6 items passed, 1247 s
    PASS  lvs          10 of 10 items passed, 719 s

Before the full deck, a short KLayout script of Metal1 space (0.18 um,
euclidian, M1.b) and wide-line space (0.22 um beside lines over 0.3 um with a
parallel run over 1 um, M1.e) was run on the GDS. It found no marker, and on
two rectangles planted 0.1 um apart it found one.

2 Cause
=======

M1.b asks for 0.18 um between Metal1 shapes. The cell LEF draws the supply
Metal1 of sg13g2_decap_4 at 0.13 um from both side edges, and that of
sg13g2_decap_8 at 0.175 um (left) and 0.155 um (right). Among the kit's other
cells, the Metal1 nearest a side edge, the supply rails left out, lies
0.105 um in (sg13g2_and2_1 and sg13g2_and2_2, left edge). The narrowest gap
across a decap's edge is therefore 0.235 um, above M1.b and above the 0.22 um
of M1.e. No pair of masters faces too closely, and the claim had no cause in
the cells. The routing check, which the sign-off command's notes name for
decaps added after routing, passed as well.

3 Fix
=====

The flow places the decaps with flow/fill.tcl at the end of detailed
routing, after the antenna diodes, in every row gap that takes one. The
script reads each master's Metal1 from the database and the Metal1 spacing
from the technology LEF, and a decap that would face a master whose Metal1
leaves less than the rule gives its sites to plain fillers. On r13's routing
it placed the same 170,309 and 8,389 decaps and removed none::

    [INFO FLW-0901] Decaps placed: 170309 sg13g2_decap_8, 8389 sg13g2_decap_4; Metal1 spacing 0.180 um; decaps removed beside a facing master: 0

With the spacing raised to 0.42 um in a copy of the script, it named the
masters that then face a decap, replaced all but 1,577 sg13g2_decap_8 and
1,272 sg13g2_decap_4 with plain fillers, and check_placement passed. The
ECO takes fill and decaps out before it legalizes, as before, and puts them
back with the same script after routing.

The stock fill step is left empty. A second filler_placement call does not
see the cells of the first and placed 181,832 fillers over them
(DPL-0005, 335,086 overlaps), so the script places every filler itself.

Not run in r14: timing, power and IR drop with the decaps, which come with
the next full run.
