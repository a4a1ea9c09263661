signoff-7: whole sign-off of the clipped-gate ECO, SIGNOFF PASS
================================================================

The layout is release 1.1's final database (signed off in signoff-6 and release-2) with the ECO of run clipped-1
(commit 8dd1038), judged by the ECO's own configuration, ``signoff/anafi_lar_clipped.toml``: the same locked
limits and shared settings as release 1.1, the patched copy's RTL, bench and synthesized netlist, and a
``[frozen]`` table with release 1.1's final database as its start. ``signoff run signoff/anafi_lar_clipped.toml
--record`` ran the command in full (51 minutes, beside a clean-clone build and the extra DRC rules) and wrote the
ECO's rows of ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  bench        16 of 16 items passed, 398 s
    PASS  slack        81 of 81 items passed, 561 s
    PASS  mutants      2 of 2 items passed, 1502 s
    PASS  ir           2 of 2 items passed, 1607 s
    PASS  rtl          6 of 6 items passed, 1646 s
    PASS  lvs          26 of 26 items passed, 2475 s
    PASS  drc          3 of 3 items passed, 2564 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 504 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anafi_lar-clipped: 31 passed; not applicable: rebuilt, levels, record

Frozen design and ECO targets
-----------------------------

The frozen check found no change to the ports, the pins' shapes, the pin order, the outline or the placement of
any release cell, and in the clock tree only the two excepted sinks.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - clipped-1
   * - cells moved
     - 0
     - 0
   * - cells removed
     - 0
     - 0 (the 98 fillers under the new cells are not counted)
   * - cells added
     - at most 52, twice the resynthesized patch's 26
     - 19
   * - nets rerouted
     - at most 99
     - 99 (66 unrouted by the ECO, 33 moved by the router's repair)

Timing
------

Slack in ns, release 1.1 (signoff-6) against the ECO layout:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func, link, bist, signoff-6
     - +0.505
     - +3.880
     - +0.281
     - +0.080
   * - func, link, bist, signoff-7
     - +0.505
     - +3.880
     - +0.281
     - +0.080
   * - scan, signoff-6
     - +4.421
     - +7.878
     - +0.281
     - +0.080
   * - scan, signoff-7
     - +4.419
     - +7.877
     - +0.281
     - +0.080

The worst paths are those of release 1.1 (``st_bist_done`` for setup at slow, history 1's ``A_DIN[42]`` for hold
at fast). The stream outputs keep +1.255 ns of setup at slow and +0.692 ns of hold at fast. Sign-off timed 59,183
endpoints, 26 more than in signoff-6. The equivalence check proved the ECO netlist against the patched copy's
synthesis, register by register, and the rtl check against the patched RTL.

Function, power and layout
--------------------------

The bench passed on the patched RTL and both netlists with 12 runs, ``saturation`` among them. Coverage is 99.7% of
lines and 99.3% of branches, and 29 of 30 mutants of the whole draw and 19 of 20 of the control draw were caught.
The two survivors are release 1.1's, mutants 16 and 92, argued equivalent in the verification page. A mutant of the
new register (``gate_clipped`` never reset) was caught by ``saturation``. The stuck-bit fault in the patched copy
failed the ``bist`` run as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6
     - signoff-7
   * - placed cells
     - 31,154
     - 31,173
   * - standard-cell area
     - 566,604 um2
     - 566,947 um2
   * - utilization
     - 53.06%
     - 53.07%
   * - signal wire
     - 2,248.9 mm
     - 2,253.2 mm
   * - power, power virus
     - 88.57 mW
     - 88.59 mW
   * - IR drop at the power-virus power, VDD / VSS
     - 3.36 mV (0.280%) / 2.58 mV (0.215%)
     - 3.36 mV (0.280%) / 2.58 mV (0.215%)

The deck ran 591 rules and the density rules with no marker, LVS compared 429,476 instances and 31,566 nets
clean, and no net breaks an antenna rule.

Own checks
----------

The project's own checks ran on the ECO layout after this run (``make -k`` of the targets that ``make signoff``
runs, with the ECO's variant and parasitics), and each negative run failed as it must:

- the floorplan check on the placed and the routed database (53.07%), with its three negative runs;
- the scan shift through chains of 1,135, 1,136, 1,135 and 1,135 flops, and the same final netlist with chain 0
  broken;
- the four-state simulation in all four modes, and its unreset run, which found ``ring_dout`` unknown in each;
- the clock report in all four modes at both corners on this run's parasitics, with insertion and skew equal to
  signoff-6's (2.252 to 2.658 ns and 0.406 ns at slow), and its three negative runs, of which the stale-parasitics
  run refused release 1.1's pre-round extraction;
- the pinout from the final database and its swapped pads;
- the fill-coupling bound (609,943 fill boxes, least bound +0.054 ns, setup bound +0.240 ns) and its negative run.

The sustained workload, run with the same configuration and its power window, drew 94.1 mW with drops of 2.66 mV
on VDD and 2.11 mV on VSS, as in signoff-6.
