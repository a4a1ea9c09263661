signoff-3: whole sign-off of the final layout
=============================================

The final layout is the route-12 database after the second timing round, built as the flow variant eco
(``flow/eco.tcl`` with the sizing and capacitance changes of commit 95d65d4). The round added 42 hold buffers
(func 5, bist 2, scan 35), upsized the scan-out mux ahead of ``st_busy`` (0.24 ns of slack in its own view
against its 0.3 ns margin) and 62 drivers over a slew or the tightened capacitance limit, inserted 28 repair buffers and
rerouted 382 nets with no router violation, after one round of antenna repair. The command then ran in full with
``make signoff SIGNOFF_ARGS=--record`` at commit 74dcb6b (24 minutes, the kit's extra DRC rules left out as at
a release)::

    PASS  slack        81 of 81 items passed, 362 s
    PASS  ir           2 of 2 items passed, 826 s
    PASS  drc          3 of 3 items passed, 1398 s
    PASS  lvs          26 of 26 items passed, 1417 s
    PASS  faults       1 of 1 items passed, 322 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks in the same target passed, and each negative run failed as it must: floorplan
(utilization 49.6% at placement, aspect 1.038, TM2.bR spacing of the 170 TopMetal2 supply shapes), scan shift
through the four chains of 1,134 and 1,135 flops with the exit to functional mode, the four-state simulation
(24 outputs known after reset) and the clock report.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - func, link
     - +0.116
     - +3.879
     - +0.268
     - +0.029
   * - bist
     - +0.116
     - +3.879
     - +0.268
     - +0.029
   * - scan
     - +3.479
     - +7.610
     - +0.268
     - +0.029

The worst setup path at slow is the status output ``st_link_fault`` (register, scan-out mux, a 234 fF route to
the 16 mA pad driving 10 pF, against a budget of the whole period). The worst register path is the configuration
read mux, +0.913 ns. The worst hold path, at fast, is the servo's shot threshold to the history memory's data
input, +0.029 ns, which the round repaired with a 0.1 ns margin against the nominal extraction. The stream
outputs keep +1.25 ns of setup at slow and +0.69 ns of hold at fast.

``adc_clk`` insertion from the pad is 2.197 to 2.508 ns at slow (skew 0.310 ns) and 1.004 to 1.172 ns at fast
(skew 0.168 ns) by the clock report. The command's own skew figure, 0.929 ns, spans the scan-mode ring registers
too. Clock slew is at most 99 ps against 150.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - workload
     - power (mW)
     - pads (mW)
     - VDD drop
     - VSS drop
   * - power virus, 38,985 to 49,225 ns
     - 87.9
     - 16.0
     - 3.59 mV, 0.299%
     - 2.82 mV, 0.235%
   * - sustained workload, shots 1 to 11
     - 93.4
     - 42.6
     - 2.98 mV, 0.248%
     - 2.47 mV, 0.206%

The limit is 1.6%. Both rails are fed only at their six supply pads. The hot spot lies in the middle of the
west standard-cell field, around (1,000, 1,110) um, over 1.1 mm from every pad, among the filter bank's
registers and the ``adc_clk`` leaves, which carry most of the activity. The maps and the 20 worst nodes of each
rail are in ``runs/ir/`` (``signoff-3_power_virus_*`` and ``signoff-3_workload_*``), drawn by
``scripts/ir_map.py``. The sustained workload draws more power in all than the power virus, because it streams
records into the board loads, but that power is in the pads, which the ir check leaves out. The pad ring's
own supplies IOVDD and IOVSS are not analysed.

Layout
------

31,153 placed cells (23,749 logic cells by the sign-off count, 4,539 flops), 565,385 um2 of standard cells and
1,291,403 um2 of memories in a core of 3,603,088 um2 (51.5%), on a die of 2,750 x 2,650 um (7.29 mm2). Signal
wire 2,251 mm, of it 6.0 mm on TopMetal2. The deck ran 591 rules and the density rules with no marker. Pad.fR
markers where the kit's bond pad meets its I/O cell are not counted by the command.

.. image:: pictures/route.png

The picture and the routing-use map (``pictures/signoff-3_usage.png``) come from the flow's final report of
this layout, shrunk by ``scripts/shrink_picture.py``.

Rebuild
-------

``make signoff`` in a clean clone of commit 3aebeb9, with an empty build folder, rebuilt every stage in
70 minutes on eight threads and gave the same verdict: SIGNOFF PASS, record 21 of 21 figures within 2% of
``runs/signoff.csv``, and the project's own checks passed. Global route gave the same wire length
(2,881,008 um), and the timing round made the same 193 cell changes and rerouted the same 382 nets.

Not run or not judged
---------------------

- The kit's extra DRC rules (latch-up and the like) were left out. They found nothing on the route-8 layout in
  signoff-1.
- Fill is added to the GDS after extraction, so its coupling capacitance is not in the timing.
- The utilization of 51.5% stays under the plan's 53% (``signoff/pending``).
