signoff-4: first whole sign-off at the planned outline (failed on the pad stubs)
=================================================================================

The command ran in full on the layout of eco-13 (commit b735c4a for the flow, ``signoff run`` with ``--record``).
Every check passed except three, which all point at the same four pad stubs in the west corners::

    FAIL  routing      4 of 5 items passed, 855 s
            fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 366.960 2260.980 um
    FAIL  lvs          25 of 26 items passed, 2143 s
            fail shorts: 1 shorts: VDD [_21020_/VDD (1243.68, 727.65)] with VSS [_21020_/VSS (1243.68, 727.65)]
    FAIL  drc          3 of 5 items passed, 2231 s
            fail rule/TM2.a: 175 of '5.25. TM2.a: Min. TopMetal2 width: 2.0 μm.' at (370.88, 2270.78) ...
            fail rule/TM2.b: 582 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (370.88, 2281.56) ...

Cause: the floorplan hook for the north and south pads gives every pad a TopMetal2 stub to the outer ring rail and
a TopMetal1 stub with a TopVia2 array onto the inner one. With the 55 um wider west gap the ring now starts at
x = 385 um, and the first pad of each of those edges (x = 320 to 400 um) has its stubs at x = 332 to 378 um,
west of the ring's end. Their via arrays stood on no rail, so their TopMetal2 enclosures were lone squares (all
the TM2.a and TM2.b markers lie within 60 um of the two west corners), and in the north-west corner the VSS
stub's array stood on a pdngen VDD pad connection, which shorted the rails (the LVS short is the same short seen
from a cell's supply pins). The floorplan check measures TM2.bR between wide supply shapes only, and the
review's cases (C5 to C8) did not cover the pad stubs, so this was first seen here.

Fix: the timing round now removes, after routing, every pad stub that does not lie within its rail's length or
whose cuts touch the other net (four stubs: VDD at x = 332 to 346 um and VSS at x = 364 to 378 um, north and
south). The pad ring's own rails join those two pads to their neighbours. The floorplan hook itself still draws
the stubs. The round's removal was applied to this layout's database, and the GDS, fill and seal were made again
for run signoff-5. The run was stopped during the faults and record checks, so its figures were not recorded.

What passed here and holds for signoff-5, since the change touches no signal wire: slack 81 of 81, electrical,
clocks, antenna, ir (both rails), power, gatesim, mutants, crossings, equiv and rtl.
