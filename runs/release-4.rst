release-4: release 2.0's final layout, signed off by the command at the release bars in a clean clone
=====================================================================================================

A clean clone of the repository, with its build folder empty and ``HOME`` pointing at an empty folder, built
release 2.0's layout at each stage: ``make layout`` at commit cd9f12a (synthesis to routing), again at 67368bd
(the timing round with the slew split, and the new fill) and at 7b9e1f2 (the timing round with the gate balancing
and the chain ends). Each time only the stages whose inputs had changed ran again. Its final DEF and final
netlist equal the working build's of run signoff-12 (checksums ``731adf66...`` and ``d8142ee7...``).

The clone was then moved to commit dc5024f, which changes records and ``runs/signoff.csv`` but no flow input, and
``make signoff SIGNOFF_ARGS=--release`` ran there from 23:20. Every stage's content stamp matched::

    eco round is up to date
    layout is up to date

The command ran in full in 58 minutes, beside the working folder's own checks and the extra DRC rules::

    PASS  electrical   37 of 37 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        81 of 81 items passed
    PASS  mutants      2 of 2 items passed, 1664 s
    PASS  ir           2 of 2 items passed, 1798 s
    PASS  lvs          26 of 26 items passed, 2725 s
    PASS  drc          3 of 3 items passed, 2801 s
    PASS  faults       1 of 1 items passed, 337 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in a clone without the lock folder beside it; it passes in the working checkout.
``signoff/pending`` was empty at dc5024f. The figures equal those of signoff-12 where both ran: setup +0.361 ns
(``st_bist_done`` at slow), hold +0.079 ns at fast, 90.1 mW, VDD drop 0.297% (3.56 mV) and VSS 0.209% (2.51 mV)
under the power virus, lines 99.7% and branches 99.3%, and 29 of 30 and 19 of 20 mutants caught (survivors 16
and 92).

The project's own checks then ran in the same target, on the clone's layout, until 00:43. Every check passed but
two, and every other negative run failed as it must:

- the fill-coupling bound failed as in run signoff-12, with the same figures (-0.113 ns for setup at slow),
- the reset band's negative run did not fail, since at dc5024f it derated the data cells only twice, which took
  the late edge to 3.753 ns. At commit b84917e, with the derate at three times, ``make reset-band-fails`` in the
  clone failed as it must (4.721 ns).

The clock report (skew 0.400 ns at slow and 0.267 ns at fast), the four-state simulation (no output unknown in
any mode), the scan shift through chains of 1,160, 1,160, 1,159 and 1,160 flops, the spare-cell check and the
floorplan check gave the figures of run signoff-12. ``make`` exited with status 2 because of the two failures.
Release 2.0 is therefore not signed off: ``signoff/pending`` now holds the fill-coupling miss.
