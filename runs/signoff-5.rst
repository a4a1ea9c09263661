signoff-5: whole sign-off at the planned outline, SIGNOFF PASS
==============================================================

The layout is that of signoff-4 with the four pad stubs removed by the timing round's new step (commit 49fbe91),
and the scan-mode constraints hold the link check and memory BIST clock gates open (commit 5265d7a). The command
ran in full with ``--record`` (40 minutes, beside other runs; the kit's extra DRC rules left out, as at a
release)::

    PASS  slack        81 of 81 items passed, 518 s
    PASS  routing      5 of 5 items passed, 812 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  lvs          26 of 26 items passed, 2269 s
    PASS  drc          3 of 3 items passed, 2389 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 540 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks ran on the layout of signoff-4 (the same netlist, parasitics and clock tree) and passed,
each negative run failing as it must: floorplan on the placed and the routed database (53.06% routed), scan shift
through chains of 1,134, 1,135, 1,135 and 1,135 flops, four-state simulation in all four modes, the clock report
in all four modes at both corners, and the pinout.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - func, link, bist
     - +0.597 (``st_bist_done`` output)
     - +3.880
     - +0.144
     - +0.016
   * - scan
     - +4.447
     - +7.886
     - +0.144
     - +0.016

The worst hold path is the servo's shot threshold into history 1's ``A_DIN[42]`` in every mode. The stream
outputs keep +1.255 ns of setup at slow and +3.880 ns at fast against ``out_clk``, and +0.692 ns of hold at fast
(+2.507 ns at slow), from a session on this layout with sign-off's parasitics for each corner.
With the two clock gates held open in scan, sign-off times 59,161 endpoints (57,722 in signoff-3), and scan setup
is +4.88 ns at worst on a register path.

``adc_clk`` from the clock report (``make clock-report``), the same in every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - clock pins
     - insertion slow (ns)
     - skew slow (ns)
     - insertion fast (ns)
     - skew fast (ns)
   * - func
     - 4,205
     - 2.201 to 2.589
     - 0.388
     - 1.002 to 1.236
     - 0.235
   * - link
     - 4,405
     - 2.201 to 2.589
     - 0.388
     - 1.002 to 1.236
     - 0.235
   * - bist
     - 4,243
     - 2.201 to 2.589
     - 0.388
     - 1.002 to 1.236
     - 0.235
   * - scan
     - 4,563
     - 2.201 to 2.589
     - 0.388
     - 1.002 to 1.236
     - 0.235

The ring registers in scan arrive 0.028 ns after the other registers' mean. The command also prints a clock
skew figure of 0.915 ns, which none of its limits binds. What that figure spans was not traced. It is close to
signoff-3's 0.929 ns although the ring registers are now balanced, so the earlier reading that it came from them
does not hold. Clock slew is at most 101 ps.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - workload
     - power (mW)
     - VDD drop
     - VSS drop
   * - power virus, 38,985 to 49,225 ns
     - 88.6
     - 3.36 mV, 0.280%
     - 2.58 mV, 0.215%
   * - sustained workload, shots 1 to 11 (own run, ``--only power,ir``)
     - 94.1
     - 2.66 mV, 0.221%
     - 2.11 mV, 0.176%

The hot spots of signoff-3, each measured as the worst loaded pin within 60 um of its place
(``scripts/hot_spots.py``, ``runs/ir/signoff-5_hot_spots.csv``), in mV:

.. list-table::
   :header-rows: 1

   * - hot spot
     - power virus, signoff-3
     - power virus, signoff-5
     - workload, signoff-3
     - workload, signoff-5
   * - V1, VDD (998, 1,108) um
     - 3.588
     - 3.300
     - 2.981
     - 2.612
   * - V2, VDD (1,010, 1,221) um
     - 3.455
     - 3.342
     - 2.833
     - 2.615
   * - V3, VDD (906, 1,123) um
     - not among the 20 worst
     - 3.317
     - 2.839
     - 2.656
   * - G1, VSS (1,243, 1,270) um
     - 2.823
     - 2.304
     - not among the 20 worst
     - 1.799
   * - G2, VSS (831, 945) um
     - 2.816
     - 2.393
     - 2.468
     - 2.047
   * - G3, VSS (959, 968) um
     - 2.808
     - 2.322
     - 2.405
     - 1.937

Every hot spot fell, by 0.11 to 0.52 mV, but the worst VDD drop under the power virus fell only from 3.59 to
3.36 mV, and the mean over all cell pins from 2.54 to 2.51 mV at nearly the same power (87.9 and 88.6 mW). The
second set of TopMetal2 straps halved each supply's TopMetal2 pitch over the field and hardly moved the mean, so
that mesh was not what sets the drop. By reasoning, not by a run, the rest lies in the TopMetal1 straps (6 um
every 100 um for each supply) and in the distance from the six pads of each rail, neither of which this pass
changed. The worst nodes of V1, V3 and G3 are still clock buffers, so the padding did not take the clock buffers
out of the peaks, and 138 pairs of clock buffers still share a rail. The new worst VDD node,
``clkbuf_leaf_204_adc_clk_tap_out`` at (1,196, 1,409) um, is not one of the old hot spots. All drops stay under
a quarter of the 1.6% limit.

Layout
------

31,160 placed cells (23,749 logic cells by the sign-off count, 4,539 flops), 566,604 um2 of standard cells and
1,291,403 um2 of memories in a core of 3,501,943 um2 (53.06%), on a die of 2,750 x 2,650 um (7,287,500 um2, the
goal's bound). Signal wire 2,246 mm with 231,378 vias, 0 router violations, 0 antenna faults. The deck ran 591
rules and the density rules with no marker; 1,045 Pad.fR markers where the kit's bond pad meets its I/O cell
are not counted by the command. LVS is clean.

What was not checked here: the fill's coupling is not in the extraction (see the verification page, section Fill
coupling); IOVDD and IOVSS are not analysed; the kit's extra DRC rules were not run.

.. image:: ir/signoff-5_power_virus_VDD.png
