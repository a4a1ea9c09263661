ANAFI-LAR release notes
=======================

Release 2.3
-----------

Release 2.3 is release 2.2 laid out again from synthesis with the same RTL, to remove two kinds of layout fault
that the sign-off command does not see: TopVia2 cuts that overlapped a core supply pad's own cuts (TV2.a, TV2.b
inside the four VDD pads of the north and south edges) and a memory input whose gate reached an antenna ratio of
232.7 against 200 on Metal4 (``u_window_ram_0``'s ``A_ADDR[4]``). Release 2.2's GDS has both faults (run
checks-1) and is not fit to make. The pinout, the die, the pad ring, the spare plan and the interface are those of
release 2.2.

Release 2.3 is signed off by the command. Its final layout gives SIGNOFF PASS in the working folder (run
signoff-26) and at the release bars in a clean clone of commit 9aa8331 (run release-7), and every own check passes
on it, ``make pad-drc`` and ``make strict-antenna`` among them. The kit's extra DRC rules ran on its I/O row
only, not on the whole GDS. It is commit 9aa8331; later commits change documents and run records only.

Changes from release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The VDD stub of a north or south core supply pad ends flush on the pad's own TopMetal2 over its vdd rail and
  takes no TopVia2 cut; the pad's own cuts join that TopMetal2 to the rail.
- Every memory input, and every gate input on a memory output net, has an ``sg13g2_antennanp`` within 40 um:
  1,558 at memory inputs and 384 at gates on memory outputs from the global route stage, and more from the timing
  round for the nets that its hold buffers start at a memory pin.
- The timing round repairs antennas until no net is over a cumulative limit of 180, 90% of the technology's 200,
  since the kit's deck can read a net slightly over OpenROAD's measure. The limit is set in the round's own session
  and set back to 200 before it writes the database.
- The timing round extracts its own routes in a separate session, on a copy of its database, and upsizes the
  driver of each pin over 85% of its slew limit, or splits the net with a buffer where the driver has no stronger
  size.
- The core is 1,925 um wide (1,914 um before), so that routed utilization stays within 53% with the diodes, and
  the spare pattern counts its points to the nearest, so it stays at eight by eight with 49 groups.
- The timing round times ``scan_en`` in its scan mode, which it had left untimed; moves a register whose clock pin
  sees a long upper net of the tree one buffer down, to a buffer with fewer than 8 loads; and upsizes the driver of
  any memory input over 0.55 ns of slew at slow.
- Two own checks read the final GDS where sign-off does not look, and ``make signoff`` runs both: ``make pad-drc``
  runs the kit's main and extra DRC rules on the I/O row, and ``make strict-antenna`` the kit's antenna deck with
  a diode counted only from the metal that joins it. Each has a negative run.

The figures are in the README's table of targets.

Contents
~~~~~~~~

No views were written for release 2.3. Its run records are ``runs/checks-1.rst``, ``runs/signoff-20.rst`` to
``runs/signoff-26.rst`` and ``runs/release-7.rst``, and its IR maps are ``runs/ir/signoff-26_*``.

Release 2.2
-----------

Release 2.2 is release 2.1 with one repair in the RTL, laid out again from synthesis with a stronger timing round.
What you see at the pins changes only where release 2.1 was wrong, and the pinout, the die, the pad ring, the spare
cells and the interface's register map are those of release 2.1. Its final layout gives SIGNOFF PASS in the working
folder (run signoff-19) and at the release bars in a clean clone (run release-6), and every own check passes, the
fill-coupling bound among them. The kit's extra DRC rules, run apart, found no marker on its GDS (run decks-5).
Release 2.2 is signed off by the command. Its GDS breaks TV2.a and TV2.b inside four core supply pads and has
one memory input over the antenna limit, which the command does not see (run checks-1), and release 2.3 replaces
it. It is commit dff4149.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- A command that a core reset clears is refused, whichever of the ring side's two synchronizers sees the reset
  first. The ring side now judges the acknowledge one ``ring_clk`` stage after it sees the core reset, so the
  acknowledge's clear by the reset is never taken as the acknowledge of the outstanding command while the two
  arrivals lie within one ``ring_clk`` period. In release 2.1 a command taken just after the core entered reset could be answered done
  with the previous command's data, although it never executed, when the cleared acknowledge reached the ring
  side's synchronizer before the reset did.
- A command that the core executed just before a core reset is answered done only if its acknowledge reaches the
  ring side at least two ``ring_clk`` edges before the reset, and refused otherwise.
- The final reply is loaded at the fourth ``ring_clk`` edge after the take, one edge later than in release 2.1,
  and still well within the 8 cycles that the interface gives between frames.
- ``make handshake-sim`` also lets the core reset reach the ring side up to 45 ns late and times the final reply.
  Its read sweep now covers two ``ring_clk`` periods, and a third negative run takes the repair back out. All are
  in CI.
- The timing round gives every driver of a net over 150 fF its next size and repeats its upsizing of drivers over a
  limit until none is left. The bound on the density fill's coupling is now positive everywhere, and sign-off's
  worst setup slack at slow rose from +0.258 to +0.751 ns.
- The timing round locks every spare cell again before it writes the database, since the resizer at global route
  can leave a spare flop unlocked in its place.

The figures are in the README's table of targets.

Contents
~~~~~~~~

The items are those of release 2.1, written from release 2.2's final layout by ``make views``:

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - layout, abstract, timing models of every mode and corner, netlist, parasitics and constraints
     - ``build/views/``
   * - pinout with bond pad centres
     - ``doc/pinout.csv``, unchanged
   * - IR maps of both workloads, each core rail
     - ``runs/ir/``, files that begin with ``signoff-19``
   * - run records
     - ``runs/signoff-18.rst``, ``runs/signoff-19.rst``, ``runs/views-6.rst``, ``runs/release-6.rst``,
       ``runs/decks-5.rst``

Release 2.1
-----------

Release 2.1 is release 2.0 with four repairs in the RTL, laid out again from synthesis. What you see at the pins
changes only where release 2.0 was wrong, and the pinout, the die, the pad ring, the spare cells and the
interface's register map are those of release 2.0. It is commit 9804d22. Its final layout gives SIGNOFF
PASS in the working folder (run signoff-17), but it is not signed off: the project's bound on the density fill's
coupling fails by 0.204 ns for setup at slow, and the part of the kit's extra DRC rules with 179 rules has not run
on its GDS (run decks-4). Its clean-clone release run is run release-5.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Shot 0 uses window entry 0 as it stands at its start. Release 2.0 read entry 0 at the core reset release,
  before the ring could write it, so the power-up of the integration guide could not set shot 0's gate. The
  first shot after a core reset now reads entry 0 in the cycle after its start, and its gate is fixed six cycles
  after the start instead of three.
- RANGE changes once per update. Release 2.0 showed the prediction r + v during part of every update with a
  detection, for reads taken 17 to 36 cycles after the last gate word in the bench.
- Both resets cross the ring handshake synchronously. Each reset is synchronized into the other domain in
  assertion too, and clears that domain's end of the handshake at one edge. The ring side keeps its held command
  through a ring reset until it leaves reset, and the core takes no command from the edge at which it sees the
  ring reset until the cleared request has crossed. In release 2.0 a ring reset could make the core execute the
  last command again, or a command with fields of two commands.
- A core reset keeps the reply of the last command. A command that the core executed while its acknowledge was
  crossing is now answered done with its own data if the acknowledge reaches the ring side first, and refused
  otherwise. Release 2.0 answered it refused in the same case.
- The interface and the specification state figures that a host depends on and that were missing or loose: the
  shot start, the first record beat, ``st_busy`` after ``out_last``, the BIST's 10,245 cycles, the link check's
  first block and flag latency, the ignored-marker count, history reads of missing filters, the wrap of the shot
  number and of the tracker's sums, and the ring reset's edges.
- The timing round now finds the drivers of registers by their escaped names, so register outputs over a slew or
  capacitance limit are upsized as other drivers are.
- The bench checks shot 0 after the documented power-up and RANGE and RATE across tracked updates (run
  ``tracker``), and ``make handshake-sim`` sweeps both resets across the handshake with one clear delayed at a
  time and holds every reply to the interface, with two negative runs. All are in CI.
- The timing round drives the ring side's core reset synchronizer from a copy of the reset mux, which keeps the
  core reset release's band at the ring side under 2.3 ns at slow, and repairs antennas until none is left.
- Release 1.2's ECO scripts and patches are kept in ``eco/release-1.2/``, outside the build.

The figures are in the README's table of targets.

Contents
~~~~~~~~

The items are those of release 2.0, written from release 2.1's final layout by ``make views``:

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - layout, abstract, timing models of every mode and corner, netlist, parasitics and constraints
     - ``build/views/``
   * - pinout with bond pad centres
     - ``doc/pinout.csv``, unchanged
   * - IR maps of both workloads, each core rail
     - ``runs/ir/``, files that begin with ``signoff-17``
   * - run records
     - ``runs/signoff-13.rst`` to ``runs/signoff-17.rst``, ``runs/views-5.rst``, ``runs/release-5.rst``,
       ``runs/decks-4.rst``

Release 2.0
-----------

Release 2.0 is a respin of ANAFI-LAR that carries spare cells, so that a later fix can be made in metal alone.
Its function is release 1.2's, with the clipped gate flag now in the RTL, and what you see at the pins is
unchanged: the interface, the pinout, the die and the pad ring are those of release 1.2. It is commit dc5024f.
Its final layout gives SIGNOFF PASS at the release bars in a clean clone (run release-4), but it is not signed
off: the project's bound on the density fill's coupling fails by 0.113 ns for setup at slow (run signoff-12), and
the kit's extra DRC rules ran on the layout before the last timing round's fixes (run decks-3). The figures are in
the README's table of targets.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The clipped gate flag is part of the RTL, which is release 2.0's RTL freeze, and its registers are placed,
  clocked and scan-ordered with the rest. Release 1.2's patches and ECO script are gone from the main line.
- 49 groups of spare cells stand on a 240 um pattern over the cell field, with one group beside the ring
  registers: 882 logic cells (two scan flops with reset, four NAND, four NOR, two inverters, an AOI, an OAI, two
  muxes, an XOR and a buffer each) and 294 tie cells. Every register has a full group within 250 um. The spare
  flops are on the clock tree and in the scan chains, so a fix that takes one keeps full scan. The specification
  (section Spare cells) gives the plan, and the review's findings S1 to S9 are in :doc:`design_review`.
- The core is 1,914 um wide, 19 um more than release 1.2's, so that utilization stays at 53% with the spares in.
  The die, the pads and the memories' places are unchanged, and the spare 36 um lie in the west gap.
- The floorplan hook draws no pad stub beyond its ring rail's end, so the timing round no longer removes any, and
  the supply connection is one step that the placement and the timing round share.
- Clock buffers that share a Metal1 rail across two rows are parted until few are left (31 pairs, against 138 in
  release 1.1).
- The density fill's stage has a time-out that fails the build.
- The hand-off timing models cover every mode (functional, link check, memory BIST and scan shift) at each corner.
- The bench runs at four filters too (``make bench-filters4``), which shows the flags and best filter of missing
  filters for the first time.
- An own estimate of the pad ring's IOVDD and IOVSS currents is added (``make io-current``). The kit rates only
  the ring rails, and gives no figure for the supply pads.

Releases 1.1 and 1.2 stay buildable from their own commits with the command that their release runs used.

Between releases 1.2 and 2.0
----------------------------

This was work on the main line between releases 1.2 and 2.0, on release 1.2's layout.

- The kit's extra DRC rules found no marker in any part on the release 1.2 GDS (run decks-2, 3 h 24 min), and
  ``signoff/pending`` is empty again.
- ``make signoff-1.1`` gave SIGNOFF PASS on release 1.1's configuration after the split of the shared settings,
  with all 21 recorded figures unchanged and every own check passing (run signoff-8).
- The band after the core reset release is an own check, ``make reset-band``, at slow and fast on sign-off's
  parasitics: 1.866 to 3.297 ns at slow and 0.749 to 1.319 ns at fast, under the interface's 4 ns (run band-1).
  ``make signoff`` runs it with its negative run.
- The interface was corrected where it was silent or wrong against the chip's behaviour: a command's take and
  when a command is outstanding (a command taken after an unanswered busy reply is executed, not refused), the
  first replies, the dropped final reply of a refused take, readout-off shots in the skipped-capture count,
  beat 4's reserved bits and its best filter with no detection, and the first frame after a ring reset. The
  chip's behaviour did not change.
- The bench follows the corrected interface: every bit of every record beat is compared, a readout-off shot is
  skipped during a record and counted, and three short-frame trials check the outstanding rule and the dropped
  final reply. On the same layout the ECO's configuration gives SIGNOFF PASS with every own check (run
  signoff-9).

Release 1.2
-----------

Release 1.2 is release 1.1 with the clipped-gate flag, added as an ECO on release 1.1's layout. It is commit
e1f0a3e and is signed off in run release-3. The flag tells ground processing which shots clipped: STATUS
bit 6 for the shot in STATUS [31:16], and beat 4 bit 14 of each record for the record's shot (interface, section
Clipped gate). Everything else that you see at the pins is that of release 1.1.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The flag's register and 17 gates, and the header register that carries it into the record, were added to
  release 1.1's final database by ``flow/eco_clipped.tcl`` (run clipped-1): 19 cells over 98 fillers, no release
  cell moved or removed, both registers on ``adc_clk`` leaf 382 and stitched into scan chains 0 and 1, which are
  now 1,135, 1,136, 1,135 and 1,135 flops long. The ports, pins, pin order, outline, placement and clock tree of
  release 1.1 are kept, as the sign-off command's frozen check shows (run signoff-7).
- The worst slack of every mode and corner is that of release 1.1 within 2 ps (setup at slow +0.505 ns, hold at
  fast +0.080 ns), and the IR drop, clock insertion and skew are unchanged. Power under the power virus rose by
  0.02 mW.
- The interface states three figures that the bench checked before without a written rule: the core reset
  release (section Core reset release), and the 4 cycles that a BIST restart during a run adds (section Memory
  BIST). The bench's release sweep now accepts either outcome where a ``ring_clk`` edge falls within 4 ns of the
  release.
- The kit's extra DRC rules were run on the release 1.2 GDS (run decks-1). Every part that finished found no
  marker, the latch-up rules LU.c and LU.c1 among them after 3 h 20 min. One part of 181 rules (extra0) had not
  finished after 3 h 45 min and stood in ``signoff/pending``. Run again after the release (run decks-2), every
  part finished with no marker, the part of 181 rules after 3 h 14 min.
- The RTL, bench and flow scripts of release 1.1 are unchanged, and ``make`` rebuilds its layout with the same
  final DEF, final netlist and synthesized netlist (``eco/release_1_1.sha256``, run release-3). The RTL and bench
  changes are ``eco/rtl.patch`` and ``eco/bench.patch``.

Contents
~~~~~~~~

The items are those of release 1.1, written from the ECO layout by ``make views`` (run views-3), with the ECO's
own records:

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - layout, abstract, timing models, netlist, parasitics of each corner and constraints
     - ``build/views/``, as for release 1.1
   * - pinout with bond pad centres
     - ``doc/pinout.csv``, unchanged
   * - IR maps of both workloads, each core rail
     - ``runs/ir/``, files that begin with ``signoff-7``
   * - run records
     - ``runs/clipped-1.rst``, ``runs/signoff-7.rst``, ``runs/views-3.rst``, ``runs/release-3.rst``,
       ``runs/decks-1.rst``, and after the release ``runs/decks-2.rst``

Release 1.1
-----------

Release 1.1 is the frozen RTL of ANAFI-LAR laid out in a core of 1,895 x 1,850 um inside the die of
2,750 x 2,650 um, sealed and filled, together with the views and stimulus that you need to package the die and
put it on the instrument's board. It is commit a3d6691 and is signed off in run release-2. How to use each item is
given in the integration guide (:doc:`integration`).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The timing round on the routed database repairs hold last, after the sizing and buffering that speed paths up,
  and holds the link check's and memory BIST's clock gates open in scan mode (run eco-14). The worst hold slack at
  fast rose from +0.016 to +0.080 ns and at slow from +0.144 to +0.281 ns; the worst setup slack at slow fell from
  +0.597 to +0.505 ns. The round added 83 hold buffers in place of 80 and held every cell that it did not change
  in place.
- The bound on the density fill's coupling is now positive everywhere (+0.054 ns at worst, hold at fast in link and
  scan modes), and ``signoff/pending`` is empty. ``make signoff`` runs the bound and its negative run.
- The clock report reads the sign-off command's parasitics of each corner, where it read the flow's nominal
  extraction; the slow insertion now reads 2.252 to 2.658 ns (about 0.07 ns later than the nominal figures of
  release 1.0), skew 0.406 ns.
- The timing views carry the sign-off command's parasitics of each corner, in three SPEF files, so each model
  gives sign-off's slack (run views-2).
- The floorplan, pinout, power grid and clock tree are those of release 1.0, and the IR drop figures match it to
  0.001 mV.

Contents
~~~~~~~~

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
   * - parasitics (SPEF), one per corner, those of sign-off
     - ``build/views/anafi_lar_slow.spef``, ``anafi_lar_typical.spef``, ``anafi_lar_fast.spef``
   * - constraints (SDC)
     - ``build/views/anafi_lar.sdc``, and the mode files in ``constraints/``
   * - pinout with bond pad centres
     - ``doc/pinout.csv``
   * - power-virus stimulus and its generator
     - ``tests/cases/power_virus.hex``, ``tests/cases/power_virus.py``
   * - IR maps of both workloads, each core rail
     - ``runs/ir/``, files that begin with ``signoff-6``, the same layout
   * - run record
     - ``runs/release-2.rst``
   * - specification, interface, verification and integration guide
     - :doc:`specification`, :doc:`interface`, :doc:`verification`, :doc:`integration`

The views are written by ``make views`` from the release layout after ``make signoff``, and the pinout by ``make
pinout`` from the same database.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
   * - placed standard cells
     - at most 64,000
     - 31,154 (23,749 logic cells)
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
     - +0.505 ns
   * - worst hold slack, every mode, fast and slow
     - 0 ns
     - +0.080 ns, +0.281 ns
   * - timing with the metal fill as grounded wires (bound)
     - 0 ns
     - +0.240 ns setup, +0.054 ns hold
   * - stream outputs, setup at slow and hold at fast
     - 0 ns
     - +1.255 ns, +0.692 ns
   * - ``adc_clk`` insertion from the pad, slow and fast
     - at most 3.5 ns
     - 2.252 to 2.658 ns, 0.973 to 1.199 ns, in every mode
   * - ``adc_clk`` skew at the registers, slow and fast
     - at most 0.6 ns
     - 0.406 ns, 0.220 to 0.226 ns, in every mode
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

The figures are those of run signoff-6, which the release run repeated within the record's 2%. The clock, pin
timing and power figures are given with their conditions in the integration guide.

Known weaknesses
~~~~~~~~~~~~~~~~

- The density fill is added after extraction, so its coupling is bounded by the project's own extraction, not
  signed off. Front-end fill, crosstalk and the typical corner are not in the bound.
- The worst hold path reads 0.020 ns below the timing round's 0.1 ns margin at sign-off, since the round only
  estimates the wires of the nets it changes.
- The pad ring's supplies IOVDD and IOVSS are not analysed for drop, and the drop analysis of VDD and VSS leaves
  out the pads' own current. The sustained workload draws more power in all than the power virus, in the pads.
- The added TopMetal2 straps and the clock-buffer padding lowered every IR hot spot by 0.11 to 0.52 mV but hardly
  the mean drop, and 138 pairs of clock buffers still share a rail.
- The kit's extra DRC rules (latch-up and the like) are left out, as a release leaves them out above 10,000 cells.
- The Liberty views cover functional mode only.
- The floorplan hook draws stubs for the first pad of the north and south edges west of the ring's end, which the
  timing round removes.
- The stream output routes on the die are not length-matched.
- The four-state simulation runs without shots or ring traffic, and the kit's SRAM models cannot show an unknown
  at a macro pin.
- Mutants 16 and 92 survive, argued equivalent at the pins in the verification page.
- No test patterns or scan fault coverage are delivered.
- The order in which VDD and IOVDD come up was not analysed.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 1.1 is built and signed off by the same command as release 1.0, in a clean clone with an empty build
folder:

.. code-block:: sh

    make signoff SIGNOFF_ARGS=--release

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
   * - run
     - release-2
   * - commit
     - a3d6691 (layout built from 6341d3b, which holds the same flow inputs)
   * - time on eight threads
     - 87 minutes to the sealed and filled layout, 43 minutes for the sign-off command, 20 for the own checks
   * - verdict line of the sign-off command
     - ``SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels``

The clone had no lock folder beside it, so the lock check was not applicable there; it passes in the working
checkout (run signoff-6). The record was written by run signoff-6 on the identical layout, and release-2 compared
its 21 figures with it. The project's own checks, the fill-coupling bound among them, passed in the same target.

After the run, ``make views`` and ``make pinout`` write the hand-off views and the pinout from the same build, and
``make views-check`` reads the views back.

Release 1.0
-----------

Release 1.0 is the frozen RTL of ANAFI-LAR laid out in a core of 1,895 x 1,850 um inside the die of
2,750 x 2,650 um, sealed and filled, together with the views and stimulus that you need to package the die and
put it on the instrument's board. It is commit 46fee6b and is signed off in run release-1. How to use each item is
given in the integration guide (:doc:`integration`).

Contents
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
