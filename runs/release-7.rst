release-7: release 2.3, signed off by the command at the release bars in a clean clone
======================================================================================

A clean clone of commit 9aa8331, with its build folder empty and ``HOME`` pointing at an empty folder, ran::

    make signoff SIGNOFF_ARGS=--release

from 22:22 on 2026-12-28 to 00:22 on 2026-12-29 (about 7,180 s), beside the working folder's run signoff-27. It
built every stage from synthesis. Its final DEF and netlist equal those of runs signoff-26 and signoff-27
(checksums ``dee2ee1d...`` and ``f7622373...``), and its final GDS equals signoff-27's once the date records are
left out. The command ran in full::

    PASS  electrical   37 of 37 items passed, 351 s
    PASS  slack        81 of 81 items passed, 357 s
    PASS  clocks       29 of 29 items passed, 606 s
    PASS  routing      5 of 5 items passed, 724 s
    PASS  gatesim      24 of 24 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  ir           2 of 2 items passed, 853 s
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  lvs          26 of 26 items passed, 1664 s
    PASS  faults       1 of 1 items passed, 187 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=90.03 period_ns=10 setup_slack_ns=0.92386 hold_slack_ns=0.023428 ...
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in a clone without the lock folder beside it, and it passes in the working
checkout (run signoff-27). The record check holds the run to ``runs/signoff.csv``. The own checks that ``make
signoff`` runs after the command all passed, and each negative run failed as it must, among them::

    pad_drc: PASS no marker inside the pad ring
    pad_drc: FAIL markers: TV2.a, TV2.b                     (make pad-drc-fails, a planted cut)
    strict_antenna: the deck exited 0 after 922 s
    strict_antenna: PASS no marker
    spare_check: all checks passed
    slow: band 1.716 to 2.425 ns, limit 4.0 ns, PASS
    PASS fill coupling: every bound is positive, the least +0.0174 ns
    io current: 16 passed, 0 failed

Earlier in the log, ``FAIL slack`` (setup +0.110 ns, hold -0.102 ns at fast) comes from the build's call of the
command with ``--only parasitics,slack`` on the routed database before the timing round, which gives the round
sign-off's parasitics; it judges the round's input, not the final layout.

``make signoff`` exited 0. Release 2.3, commit 9aa8331, is signed off: SIGNOFF PASS at the release bars, every own
check passing, and nothing in a pending list. The kit's extra DRC rules ran on its I/O row only.
