signoff-8: release 1.1's configuration after the split, SIGNOFF PASS
=====================================================================

Release 1.1's sign-off configuration, ``signoff/anafi_lar.toml``, now takes the settings that it shares with the
ECO's configuration from ``signoff/anafi_lar_common.toml`` and its decks from ``signoff/decks_fast.toml``. Until this
run only its lock and design checks had been run after that split. ``make signoff-1.1`` ran the command in full on
release 1.1's layout (flow variant ``eco``, the layout of runs signoff-6 and release-2) and then every own check with
its negative run, at commit 6458422 (an untracked script for the extra DRC rules lay beside it, unread). It ran at a lower
priority beside two runs of the kit's extra DRC rules and took about 77 minutes, and it exited 0.

Before the command ran, the flow rewrote the base variant's merged GDS and its final report, since their dates
were older than their inputs'. The ECO round and the seal and fill stage found their inputs' checksums unchanged and
did not run, so the layout that was judged is release 1.1's.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  bench        16 of 16 items passed, 496 s
    PASS  slack        81 of 81 items passed, 525 s
    PASS  mutants      2 of 2 items passed, 1520 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  lvs          26 of 26 items passed, 2459 s
    PASS  drc          3 of 3 items passed, 2638 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 535 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared every figure with release 1.1's rows of ``runs/signoff.csv`` and found all 21 within
their tolerances. The figures that the README quotes for release 1.1 read the same:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8
   * - worst setup slack, every mode, slow corner
     - +0.505 ns (functional, link check and memory BIST; scan +4.421 ns)
   * - worst hold slack, fast corner
     - +0.080 ns (every mode)
   * - IR drop at the power-virus power
     - 0.280% (3.356 mV)
   * - power under the power virus
     - 88.57 mW
   * - standard-cell area
     - 566,604 um2, utilization 53.06%
   * - line and branch coverage, mutants caught
     - 99.66%, 99.27%, 96.7% (control 95.0%)

The own checks that ``make signoff-1.1`` runs (floorplan at placement and final, with its three negative runs;
scan shift on the final netlist and a broken chain; four-state simulation and its negative run; the clock report
and its three negative runs; the pinout and a swapped pair; the fill-coupling bound and its negative run) all
passed, and each negative run failed as it must.

Noticed: the pinout target rewrites ``doc/pinout.csv`` from the layout that it is given, so after ``make
signoff-1.1`` the file's header names release 1.1's database in place of the ECO's. The pins are the same (the
ECO keeps them), and only that header line differed; the committed file, which names the ECO's database, was
restored.
