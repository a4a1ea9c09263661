signoff-18: release 2.2's first layout
======================================

Release 2.2's RTL (commit 9734989, the acknowledge judged one ``ring_clk`` stage after the core reset) was laid
out again from synthesis in an empty build folder, with the timing round of commit 51938fd plus its new first step,
a size more for every driver of a net over 150 fF, and its limit upsizing repeated at a slew limit of 2.38 ns.
The new step is the one that run fill-1 tried on a branch, and the repeated upsizing answers that run's two slew
misses.
Synthesis gave 25,938 cells (25,714 for release 2.1), and global route left setup at +0.21 ns on the flow's
estimate, as before. The round's log::

    eco: 405 drivers of long nets strengthened
    eco: pass 1 upsized 88 drivers
    eco: pass 2 upsized 76 drivers
    eco: pass 3 upsized 62 drivers
    eco: pass 4 upsized 0 drivers
    eco: repaired func slow max slack 0.786
    eco: repaired func fast min slack 0.101
    eco: no antenna violation after 1 rounds of repair

``make signoff`` then ran the whole sign-off and every own check::

    PASS  electrical   37 of 37 items passed, 575 s
    PASS  slack        81 of 81 items passed, 663 s
    FAIL  record       19 of 21 items passed, 0 s
    SIGNOFF FAIL anafi_lar (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The record failed as it must after a new layout: setup slack +0.751 ns against the recorded +0.258 ns, and 8,944
excepted endpoints against 8,930. The final netlist has two scan flops more than release 2.1's (4,679), and the
difference of 14 endpoints was not traced further.
Every other check passed, and so did the fill-coupling bound, for the first time since release 1.2::

    func  slow   setup  +0.8378  +0.6481  -0.1897   -0.2903    0.3252   +0.7506  +0.4254
    func  fast   hold   +0.0779  +0.1031  +0.0252   -0.0053    0.0053   +0.0475  +0.0422
    PASS fill coupling: every bound is positive, the least +0.0422 ns

One own check failed, the spare-cell check::

    FAIL flop scan: 98 spare flops, Q not on exactly one other flop's SCD or flop 0 not before flop 1: 1 (spare_7_3_flop_1 Q to ANTENNA_61/A u_core.u_peak_detector.g_filter\[4\].filter_peak\[10\]$_DFFE_PN0P_/SCD), SCE off scan_en_core: 0
    FAIL locked: 1174 spares placed in the core and LOCKED or FIRM, the gates and ties dont_touch, others: 2 (spare_1_0_flop_0 PLACED, spare_1_0_flop_1 PLACED)

Both come from the global route stage, not from the timing round. Its antenna repair hung a diode on the scan net
from ``spare_7_3_flop_1``, which the check counted as a second scan load. Its resizer upsized both flops of group
1_0 for their scan net and power recovery sized them back, which left them in their places with the status
PLACED: the placement database (3_place.odb) and the global route database differ in nothing else for the two
flops, and every spare cell of the final database has its master and place from placement. Commit a538a1c
makes the check pass over antenna diodes and the timing round lock every spare cell again before it writes the
database. The rerun of the round (run signoff-19) gave the same DEF but for the two flops' FIXED status.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-17 (release 2.1)
     - signoff-18
   * - setup slack, every mode, slow
     - +0.258 ns (``st_busy``)
     - +0.751 ns (``st_link_fault``), +1.131 ns register to register
   * - hold slack, fast
     - +0.035 ns (scan, ``scan_en``)
     - +0.047 ns, every mode (a servo threshold to ``u_history_ram_2`` ``A_DIN[39]``)
   * - fill-coupling bound, setup at slow / least of all
     - -0.204 / -0.204 ns
     - +0.425 / +0.042 ns
   * - power, power virus
     - 90.6 mW
     - 90.0 mW
   * - IR drop, power virus, VDD / VSS
     - 0.295% / 0.214%
     - 0.308% / 0.208%
   * - cells placed / area, utilization routed
     - 32,604 / 591,213 um2, 53.23%
     - 33,040 / 595,274 um2, 53.35%
