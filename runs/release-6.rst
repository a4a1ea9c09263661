release-6: release 2.2, signed off by the command at the release bars in a clean clone
======================================================================================

A clean clone of commit dff4149, with its build folder empty and ``HOME`` pointing at an empty folder, ran::

    make signoff SIGNOFF_ARGS=--release

from 18:04 to 20:18 (8,067 s), beside the kit's extra DRC rules (run decks-5) and the hand-off views (run
views-6). It built every stage from synthesis, and its final DEF and netlist equal the working build's of run
signoff-19 (checksums ``ac12a80f...`` and ``81b5448d...``). The GDS that its drc check read equals signoff-19's
and decks-5's once the date records are left out. The command ran in full::

    PASS  electrical   37 of 37 items passed, 513 s
    PASS  slack        81 of 81 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1643 s
    PASS  lvs          26 of 26 items passed, 2171 s
    PASS  faults       1 of 1 items passed, 321 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in a clone without the lock folder beside it, and it passes in the working
checkout. The own checks that ``make signoff`` runs after the command all passed, with the same figures as in run
signoff-19, among them::

    spare_check: all checks passed
    slow: band 1.554 to 2.255 ns, limit 4.0 ns, PASS
    PASS fill coupling: every bound is positive, the least +0.0422 ns

``make signoff`` exited 0. With the extra rules of run decks-5 on the same shapes, release 2.2 is signed off:
SIGNOFF PASS at the release bars, every own check passing, and nothing in a pending list.
