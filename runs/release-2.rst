release-2: release 1.1, rebuilt from a clean clone and signed off at the release bars
======================================================================================

Release 1.1 is commit a3d6691. Its layout was built from an empty build folder in a clean clone of commit
6341d3b, with ``HOME`` pointing at an empty folder: ``make layout`` on eight threads took 87 minutes (23:25 to
00:52) beside run signoff-6. The clone was then moved to a3d6691, which changes the clock report, the views
scripts, the Makefile's check targets, records and documents, ``runs/signoff.csv`` (the record of signoff-6) and
``signoff/pending`` (now empty), but no flow input, and ``make signoff SIGNOFF_ARGS=--release`` ran there. Every
stage's content stamp matched, so no stage ran again::

    eco round is up to date
    layout is up to date

The clone's routed DEF (base variant), final DEF (eco variant) and both netlists are byte-identical to those of the
working build that signoff-6 signed off.

The command then ran in full with the release bars (43 minutes, beside the CI run of the same commit)::

    PASS  slack        81 of 81 items passed, 582 s
    PASS  routing      5 of 5 items passed, 852 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  lvs          26 of 26 items passed, 2345 s
    PASS  drc          3 of 3 items passed, 2416 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 253 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in the clone, which has no lock folder beside it; it passes in the working
checkout (run signoff-6). ``signoff/pending`` is empty. The figures equal signoff-6's: setup +0.505 ns, hold
+0.080 ns, 88.6 mW on the power virus, 566,600 um2 of standard cells, 2,249 mm of wire, 59,157 timed endpoints.

The project's own checks in the same target passed, and every negative run failed as it must (``make`` exited 0,
at 01:56 after a start at 00:53):

- floorplan: 51.01% placed, 53.06% routed, and the moved macro, the shrunk core and the TopMetal2 line each failed
  on their own item,
- scan shift through the four chains of 1,134, 1,135, 1,135 and 1,135 flops, capture and unload with no wrong
  bit, the exit to functional mode, and the broken chain found,
- four-state simulation: no output unknown in func, link, bist and scan, and ``ring_dout`` unknown in all four
  with its reset tied off,
- clock report on sign-off's parasitics of each corner: ``adc_clk`` 2.252 to 2.658 ns at slow and 0.973 to
  1.199 ns at fast, skew 0.406 ns and 0.220 to 0.226 ns, in every mode; the delayed register found in func and,
  for the ring register, in scan alone; the parasitics of the routed database before the timing round refused on
  102 partly annotated drivers,
- pinout: 90 pads in the specification's order, and two swapped pads found,
- fill coupling: every bound positive, the least +0.054 ns (hold at fast in link and scan), and the negative run
  (+0.001 ns taken for every sign-off slack) failing on setup in func at slow.

The CI command (``.ci/run``) ran on a clean clone of the same commit with an empty ``HOME`` beside this run and
exited 0 in 19 minutes.

Not run here: ``make views`` and ``make views-check`` (run views-2 wrote and read the views of the same layout in the
working build), the sustained workload's IR run (signoff-6's), and the kit's extra DRC rules.
