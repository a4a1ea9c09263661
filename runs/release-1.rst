release-1: release 1.0, rebuilt from a clean clone and signed off at the release bars
======================================================================================

Release 1.0 is commit 46fee6b. Its layout was built from an empty build folder in a clean clone of commit
5265d7a, which holds the same flow inputs, on eight threads: synthesis, floorplan and placement in 9 minutes,
the tree and routing in 35, the timing round (with the command's parasitics run ahead of it) in 26, and the
seal and fill in 9, 80 minutes in all beside other runs. The first attempt ran ``make signoff
SIGNOFF_ARGS="--release --record"``, which the command refused before it ran any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record had meanwhile been written by run signoff-5, so the clone was moved to 46fee6b, which changes records,
documents, the views and fill scripts and ``runs/signoff.csv`` but no flow input, and ``make signoff
SIGNOFF_ARGS=--release`` ran there. Every stage's content stamp matched, so no stage ran again::

    eco round is up to date
    layout is up to date

The command then ran in full with the release bars (44 minutes)::

    PASS  slack        81 of 81 items passed, 652 s
    PASS  routing      5 of 5 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  lvs          26 of 26 items passed, 2176 s
    PASS  drc          3 of 3 items passed, 2342 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 274 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in the clone, which has no lock folder beside it; it passes in the working
checkout. The one row of ``signoff/pending`` (``fill_coupling``, a project check) did not stop the release bars.

The clone's final database is the one that run signoff-5 signed off: its routed DEF (base variant) and final DEF
(eco variant), without their date lines, and both netlists are byte-identical to those of the working build. Every
figure equals signoff-5's: 31,160 placed cells, 566,604 um2 of standard cells, 53.06% utilization, setup
+0.597 ns, hold +0.016 ns, 88.6 mW on the power virus, VDD drop 0.280%, 2,246 mm of wire, 231,378 vias, no DRC
marker, LVS clean, 29 of 30 and 19 of 20 mutants.

The project's own checks in the same target passed, and every negative run failed as it must (``make`` exited 0,
at 22:17 after a start at 21:16):

- floorplan: 51.01% placed, 53.06% routed, and the moved macro, the shrunk core and the TopMetal2 line each failed
  on their own item,
- scan shift through the four chains of 1,134, 1,135, 1,135 and 1,135 flops, capture and unload with no wrong
  bit, the exit to functional mode, and the broken chain found,
- four-state simulation: no output unknown in func, link, bist and scan, and ``ring_dout`` unknown in all four
  with its reset tied off,
- clock report: ``adc_clk`` 2.201 to 2.589 ns at slow and 1.002 to 1.236 ns at fast, skew 0.388 and 0.235 ns, in
  every mode, and both negative runs failing on the delayed register (scan alone for the ring register),
- pinout: 90 pads in the specification's order, and two swapped pads found.
