release-5: release 2.1's final layout, signed off by the command at the release bars in a clean clone
=====================================================================================================

A clean clone of the repository, with its build folder empty and ``HOME`` pointing at an empty folder, built
release 2.1's layout with ``make layout``: from synthesis to the timing round at commit 183e3f8, and the timing
round again at 50cfbfd and at 5f6fa6c, each time with only the stages whose inputs had changed. Its final DEF and
final netlist equal the working build's of run signoff-17 (checksums ``c5a1b79a...`` and ``aa3a5ad6...``).

The clone was then moved to commit b0d8f41, which renews ``runs/signoff.csv`` and changes no flow input, and
``make signoff SIGNOFF_ARGS=--release`` ran there from 12:57. Every stage's content stamp matched::

    eco round is up to date
    layout is up to date

The command ran in full beside the working folder's sign-off run, its own checks and a CI run::

    PASS  electrical   37 of 37 items passed, 578 s
    PASS  slack        81 of 81 items passed, 603 s
    PASS  gatesim      24 of 24 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  lvs          26 of 26 items passed, 1657 s
    PASS  faults       1 of 1 items passed, 243 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in a clone without the lock folder beside it; it passes in the working checkout.
While the command ran, the clone was moved on to commit 9804d22, which changes only the reset band's negative run,
so that the own checks that ``make signoff`` runs after the command used it. They passed but the fill-coupling
bound, with the same figures as in run signoff-17::

    FAIL fill coupling: setup func slow: sign-off +0.2583 ns less 0.4622 ns leaves -0.2039 ns

The reset band read 1.576 to 2.271 ns at slow, and its negative run failed as it must. The extra DRC rules did not
run in the clone. Release 2.1 is therefore not signed off: ``signoff/pending`` holds the fill-coupling row, and
the extra rules have not run on its GDS (run decks-4).
