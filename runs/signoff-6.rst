signoff-6: whole sign-off after the timing round eco-14, SIGNOFF PASS
=====================================================================

The layout is route-13's routed database after the timing round eco-14 (commit 6341d3b), which repairs hold after
every change that speeds a path up. ``make signoff SIGNOFF_ARGS=--record`` ran the command in full (43 minutes,
beside a clean-clone build) and then the project's own checks; make exited 0. The record ``runs/signoff.csv``
was written by this run (commit 0dc5b2c)::

    PASS  slack        81 of 81 items passed, 750 s
    PASS  routing      5 of 5 items passed, 861 s
    PASS  clocks       29 of 29 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  lvs          26 of 26 items passed, 2428 s
    PASS  drc          3 of 3 items passed, 2551 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 503 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks passed and each negative run failed as it must: the floorplan check on the placed and
the routed database (53.06% routed) with its three negative runs, the scan shift through chains of 1,134, 1,135,
1,135 and 1,135 flops and its broken chain, the four-state simulation in all four modes and its unreset run, the
clock report in all four modes at both corners (now on sign-off's parasitics of each corner) with its two
negative runs, the pinout and its swapped pads, and the fill-coupling bound with its negative run. The clock
report's third negative run (``clock-report-fails-parasitics``, added after this run had started) was run on its
own on the same layout and failed as it must, on 102 partly annotated drivers; run release-2 ran it in the target.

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
     - +0.505 (``st_bist_done`` output)
     - +3.880
     - +0.281
     - +0.080
   * - scan
     - +4.421 (recovery)
     - +7.878
     - +0.281
     - +0.080

Against signoff-5: hold at fast rose from +0.016 to +0.080 ns and hold at slow from +0.144 to +0.281 ns; setup at
slow fell from +0.597 to +0.505 ns (the round itself read +0.506 ns after its sizing). The worst hold
path is still the servo's shot threshold into history 1's ``A_DIN[42]``, which the round saw at its 0.1 ns margin;
sign-off reads 0.020 ns less, on nets whose wires the round only estimated. The stream outputs keep +1.255 ns of
setup at slow and +0.692 ns of hold at fast against ``out_clk`` (sign-off's output checks of ``out_data``).
Sign-off timed 59,157 endpoints.

Fill coupling
-------------

``make fill-coupling`` (in ``make signoff``) extracted the final database with and without its metal fill as
grounded wires and timed each mode at slow and fast, one corner and mode a session::

    func  slow   setup  +0.7224  +0.4857  -0.2368   -0.2368    0.2652   +0.5054  +0.2402
    link  fast   hold   +0.0925  +0.0943  +0.0017   -0.0254    0.0254   +0.0796  +0.0542
    scan  fast   hold   +0.0925  +0.0943  +0.0017   -0.0254    0.0254   +0.0796  +0.0542
    PASS fill coupling: every bound is positive, the least +0.0542 ns

(columns: mode, corner, check, worst slack without and with fill, its change, the largest loss at any of the 100
worst endpoints, that loss scaled to the corner's wire capacitance, sign-off's slack, the bound). The largest hold
loss is still ``scan_in[0]`` into ``seen_pair[1]`` (0.025 ns at fast, 0.066 ns at slow), and the largest setup loss
``st_bist_done`` (0.237 ns at slow). Every bound is positive, so the ``fill_coupling`` row is gone from
``signoff/pending``. Not measured: front-end fill, crosstalk, the typical corner.

Clock
-----

``adc_clk`` from the clock report, now on sign-off's parasitics of each corner:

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
     - 2.252 to 2.658
     - 0.406
     - 0.978 to 1.199
     - 0.220
   * - link
     - 4,405
     - 2.252 to 2.658
     - 0.406
     - 0.973 to 1.199
     - 0.226
   * - bist
     - 4,243
     - 2.252 to 2.658
     - 0.406
     - 0.978 to 1.199
     - 0.220
   * - scan
     - 4,563
     - 2.252 to 2.658
     - 0.406
     - 0.973 to 1.199
     - 0.226

The ring registers in scan arrive 0.028 ns after the other registers' mean at slow and 0.005 ns at fast. The
figures of signoff-5 were on the flow's nominal extraction (2.201 to 2.589 ns, skew 0.388 ns, at slow); on
sign-off's parasitics that layout read 2.251 to 2.663 ns, skew 0.413 ns, so the round changed the tree by less
than 0.01 ns. The command's clock skew figure is 0.915 ns; the verification page, section Clock report, gives
what such a figure adds to the spread of late arrivals.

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
   * - sustained workload (own run, ``--only power,ir``, ``build/signoff/sustained``)
     - 94.1
     - 2.66 mV, 0.221%
     - 2.11 mV, 0.176%

The hot spots of signoff-3 (``runs/ir/signoff-6_hot_spots.csv``) read the same as in signoff-5 to 0.001 mV: the
round's 83 hold buffers did not move the drop. Maps and worst nodes: ``runs/ir/signoff-6_*``.

Layout
------

31,154 placed cells (23,749 logic cells, 4,539 flops), 566,604 um2 of standard cells and 1,291,403 um2 of
memories in a core of 3,501,943 um2 (53.06%), on a die of 2,750 x 2,650 um (7,287,500 um2). Signal wire
2,249 mm, 0 router violations, 0 antenna faults. The deck ran with no marker; the 1,045 Pad.fR markers where the
kit's bond pad meets its I/O cell are not counted by the command. LVS is clean.

What was not checked here: IOVDD and IOVSS are not analysed; the kit's extra DRC rules were not run.

.. image:: pictures/signoff-6_usage.png
