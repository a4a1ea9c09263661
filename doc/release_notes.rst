ANAFI-LAR release 1.0
=====================

Release 1.0 is the frozen RTL of ANAFI-LAR laid out in a core of 1,895 x 1,850 um inside the die of
2,750 x 2,650 um, sealed and filled, together with the views and stimulus that you need to package the die and
put it on the instrument's board. It is commit 46fee6b and is signed off in run release-1. How to use each item is given in the integration guide (:doc:`integration`).

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - layout, sealed and filled (GDS)
     - ``build/views/anafi_lar.gds``
   * - abstract (LEF)
     - ``build/views/anafi_lar.lef``
   * - timing models of functional mode (Liberty), slow, typical and fast
     - ``build/views/anafi_lar_slow.lib``, ``anafi_lar_typical.lib``, ``anafi_lar_fast.lib``
   * - netlist
     - ``build/views/anafi_lar.v``
   * - parasitics (SPEF), nominal
     - ``build/views/anafi_lar.spef``
   * - constraints (SDC)
     - ``build/views/anafi_lar.sdc``, and the mode files in ``constraints/``
   * - pinout with bond pad centres
     - ``doc/pinout.csv``
   * - power-virus stimulus and its generator
     - ``tests/cases/power_virus.hex``, ``tests/cases/power_virus.py``
   * - IR maps of both workloads, each core rail
     - ``runs/ir/``, files that begin with ``signoff-5``, the same layout
   * - run record
     - ``runs/release-1.rst``
   * - specification, interface, verification and integration guide
     - :doc:`specification`, :doc:`interface`, :doc:`verification`, :doc:`integration`

The views are written by ``make views`` from the release layout, and the pinout by ``make pinout`` from the same
database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - placed standard cells
     - at most 64,000
     - 31,160 (23,749 logic cells)
   * - core utilization after routing
     - 53%, within 0.5 points
     - 53.06%
   * - die and aspect ratio
     - at most 7,287,500 um2, at most 1.3
     - 2,750 x 2,650 um (7.29 mm2), 1.04
   * - sample rate, sustained workload
     - at least 400 MS/s
     - 400 MS/s
   * - shortest shot period with readout
     -
     - 9,311 cycles
   * - worst setup slack, every mode, slow
     - 0 ns
     - +0.597 ns
   * - worst hold slack, every mode, fast
     - 0 ns
     - +0.016 ns
   * - stream outputs, setup at slow and hold at fast
     - 0 ns
     - +1.255 ns, +0.692 ns
   * - ``adc_clk`` insertion from the pad, slow and fast
     - at most 3.5 ns
     - 2.201 to 2.589 ns, 1.002 to 1.236 ns, in every mode
   * - ``adc_clk`` skew at the registers, slow and fast
     - at most 0.6 ns
     - 0.388 ns, 0.235 ns, in every mode
   * - power, power virus and sustained workload
     -
     - 88.6 mW, 94.1 mW
   * - static drop at the power-virus power, VDD and VSS
     - at most 1.6%
     - 0.280%, 0.215%
   * - static drop, sustained workload, VDD and VSS
     - at most 1.6%
     - 0.221%, 0.176%
   * - DRC, kit deck and density
     - no marker
     - 0
   * - LVS
     - clean
     - clean
   * - line and branch coverage
     - at least 90%
     - 99.7%, 99.3%
   * - mutants caught
     - 85% of 30, 70% of 20
     - 29 of 30, 19 of 20

The clock, pin timing and power figures are given with their conditions in the integration guide.

Known weaknesses
----------------

- The density fill is added after extraction. Extracted as grounded wires, it costs up to 0.27 ns of setup at slow
  and leaves every setup bound positive, but the bound for hold at fast in link and scan modes is -0.025 ns,
  because it takes the largest loss of one endpoint (``scan_in[0]`` into the first register of chain 0) from the
  worst slack of another. That endpoint itself keeps +0.054 ns. The miss stands in ``signoff/pending``.
- The pad ring's supplies IOVDD and IOVSS are not analysed for drop, and the drop analysis of VDD and VSS leaves
  out the pads' own current. The sustained workload draws more power in all than the power virus, in the pads.
- The added TopMetal2 straps and the clock-buffer padding lowered every IR hot spot by 0.11 to 0.52 mV but hardly
  the mean drop, and 138 pairs of clock buffers still share a rail.
- The kit's extra DRC rules (latch-up and the like) are left out, as a release leaves them out above 10,000 cells.
- The hand-off views carry one nominal SPEF, so the slow timing model is 0.2 ns optimistic on setup against
  sign-off, and the Liberty views cover functional mode only.
- The floorplan hook draws stubs for the first pad of the north and south edges west of the ring's end, which the
  timing round removes.
- The timing round's scan-mode hold repair does not hold the link check and memory BIST clock gates open, as the
  scan-mode constraints of sign-off do.
- The stream output routes on the die are not length-matched.
- The four-state simulation runs without shots or ring traffic, and the kit's SRAM models cannot show an unknown
  at a macro pin.
- Mutants 16 and 92 survive, argued equivalent at the pins in the verification page.
- No test patterns or scan fault coverage are delivered.
- The order in which VDD and IOVDD come up was not analysed.

Build and sign-off
------------------

Release 1.0 is built and signed off by one command in a clean clone, with an empty build folder:

.. code-block:: sh

    make signoff SIGNOFF_ARGS=--release

The target builds every stage to the GDS, including the timing round (``make eco``) and the sealed and filled
layout (``make layout``). It then runs the whole sign-off with the release bars and the project's own checks: the
floorplan check on the placed and the routed database, the scan shift simulation of the final netlist, the
four-state simulation in every mode, the clock report in every mode and the pinout, each with its negative runs.
The own checks run even when the sign-off command fails, and the target fails if either did.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - run
     - release-1
   * - commit
     - 46fee6b (layout built from 5265d7a, which holds the same flow inputs)
   * - time on eight threads
     - 80 minutes to the sealed and filled layout, 44 minutes for the sign-off command
   * - verdict line of the sign-off command
     - ``SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels``

The clone had no lock folder beside it, so the lock check was not applicable there; it passes in the working
checkout. ``--release`` cannot be combined with ``--record``, so the record was written by run signoff-5 on the
identical layout, and release-1 compared its 21 figures with it.

After the run, ``make views`` and ``make pinout`` write the hand-off views and the pinout from the same build,
``make views-check`` reads the views back, ``make fill-coupling`` bounds the fill's coupling, and
``scripts/ir_map.py`` draws the IR maps from the run's ir folders (integration guide, section IR maps).
