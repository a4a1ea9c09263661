signoff-9: release 1.2's configuration with the tightened bench, SIGNOFF PASS
=============================================================================

At commit 9b8a481 the bench patch holds the checks that follow the corrected interface (design review I1 to I4),
and ``make signoff`` runs the reset band check (run band-1). This run judged the ECO layout of release 1.2 (the
files of runs signoff-7 and decks-2, ``6_final.gds`` sha256 ed2dbbf2...) with the ECO's configuration and then ran
every own check on it, with the same two commands as the ``make signoff`` recipe::

    signoff run signoff/anafi_lar_clipped.toml
    make -k ECO_VARIANT=clipped CLOCK_PARASITICS=build/signoff/anafi_lar-clipped/parasitics \
      SIGNOFF_REPORT=build/signoff/anafi_lar-clipped/report.json <the own checks of OWN_CHECKS>

``make signoff`` itself was started first and stopped after a minute: the ECO step's checksum of its inputs no
longer matched the cached one, since a comment in ``flow/eco_clipped.tcl`` changed after run clipped-1, so it had
begun to rebuild the ECO. The rebuild had been shown byte-identical in run release-3, and it would have written a
new GDS over the one that run decks-2 had checked, so the two commands ran directly on the existing layout. The
ECO step's release-check and rebuild are not part of this run; they are run release-3's.

::

    PASS  bench        16 of 16 items passed, 369 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  frozen       7 of 7 items passed, 418 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  slack        81 of 81 items passed, 623 s
    PASS  gatesim      24 of 24 items passed, 885 s
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1462 s
    PASS  lvs          26 of 26 items passed, 2412 s
    PASS  drc          3 of 3 items passed, 2576 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 626 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar-clipped: 32 passed; not applicable: rebuilt, levels

The record check compared every figure with the ECO's rows of ``runs/signoff.csv`` (run signoff-7) and found all
21 within their tolerances: setup +0.505 ns at slow, hold +0.080 ns at fast, IR drop 0.280%, cell area
566,947 um2, power under the power virus 88.59 mW. Coverage is 99.66% of lines and 99.28% of branches (99.7% and
99.3% in signoff-7 as it recorded them), and the mutants check caught 29 of 30 and 19 of 20 control mutants, with the same
survivors 16 and 92. The bench runs on the RTL and both netlists passed with the new checks.

The own checks then ran on the ECO layout, and ``make -k`` exited 0: the floorplan check at placement and
final with its three negative runs, the scan shift simulation of the final netlist and its broken chain, the
four-state simulation in every mode (func, link, bist, scan: no output unknown) and its negative run, the clock
report in every mode (at slow 2.252 to 2.658 ns, skew 0.406 ns, as in signoff-7) and its three negative runs, the
reset band (1.866 to 3.297 ns at slow, 0.749 to 1.319 ns at fast) and its negative run, the pinout and its swapped
pair, and the fill-coupling bound (every bound positive, the least +0.0542 ns) and its negative run. Each negative
run failed as it must. The command and the own checks took 78 minutes on the otherwise idle machine.
