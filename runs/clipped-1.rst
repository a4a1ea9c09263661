clipped-1: clipped-gate ECO on release 1.1
==========================================

The ECO of release 1.2 (``flow/eco_clipped.tcl`` of commit 692ea9d, flow variant ``clipped``, ``make
clipped-layout``) on release 1.1's final database as ``make`` rebuilds it (flow variant ``eco``, unchanged since run
release-2). It adds the clipped-gate flag of the interface's section Clipped gate: the RTL patch ``eco/rtl.patch``,
synthesized from a patched copy with the frozen settings, gives 26 cells for the change (24 gates and 2 registers,
``make eco-patch-cells``), against 25,763 cells in all. ABC's restructuring elsewhere changes the mix of cell types
between the two synthesized netlists by more than 300 cells (317 more of some types, 312 fewer of others), while
their totals differ by 5, so the ECO copies no cone from the new netlist and adds its own gates instead.

Cells added
-----------

Each cell goes to the mean of the pins it connects and then over the nearest fillers that it covers exactly, so no
release cell moves and no filler is added. The ECO removed 98 fillers and added 19 cells, in the rows between the
filter bank's side pipeline, the readout header and the configuration read multiplexer.

.. list-table::
   :header-rows: 1

   * - cells
     - type
     - place (um)
     - function
   * - ``eco_clipped_half_0`` to ``_7``
     - sg13g2_and4_1
     - x 1,047 to 1,567, y 1,410 to 1,478
     - four raw code bits of a gate word each (the D nets of ``gate_codes``)
   * - ``eco_clipped_lanes_low``, ``_high``
     - sg13g2_a22oi_1
     - (1,141, 1,470), (1,400, 1,455)
     - NOR of two lanes, a lane being both halves of one code
   * - ``eco_clipped_unclipped``
     - sg13g2_and2_1
     - (1,259, 1,572)
     - no lane at 255
   * - ``eco_clipped_word``
     - sg13g2_nor2b_1
     - (1,220, 1,780)
     - a clipped word in functional mode, from the ingest's own NOR of ``test_mode`` (net ``_05435_``)
   * - ``eco_clipped_kept``, ``eco_clipped_next``
     - sg13g2_a21oi_1, sg13g2_nor2_1
     - (1,385, 1,493), (1,197, 1,565)
     - next state: cleared by ``shot_start``, set by a clipped gate word, else held
   * - ``u_core.gate_clipped$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1,272, 1,535)
     - the flag
   * - ``eco_clipped_status``
     - sg13g2_a21o_1
     - (1,242, 1,584)
     - STATUS select and flag into input D of ``_26444_``, the NOR of read data bit 6's terms (net ``_06131_``)
   * - ``eco_clipped_header``
     - sg13g2_mux2_1
     - (1,312, 1,550)
     - header load, on the hold net of header flag 15 (``net8133``)
   * - ``u_core.u_readout.header_flags[14]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1,290, 1,523)
     - beat 4 bit 14 of the record header
   * - ``eco_clipped_beat``
     - sg13g2_a21o_1
     - (1,316, 1,486)
     - beat 4 select (``_07012_``) and header flag 14 into input C1 of ``_27297_``, a header term of output bit 14

.. image:: pictures/clipped-1_cells.png

The picture (``make eco-picture``) shows x 1,020 to 1,600 um and y 1,390 to 1,800 um of the ECO layout with the 19
cells in green. The capture macro at the right is window 0.

Clock, scan and routing
-----------------------

Both registers take ``clknet_leaf_382_adc_clk_tap_out``, the nearest ``adc_clk`` leaf with six sinks or fewer,
which goes from 5 to 7 sinks under the fanout limit of 8. Scan enable and reset come from the nearest nets with
seven sinks or fewer, the reset from the core reset's own buffer tree. The chains were 1,134, 1,135, 1,135 and
1,135 flops long, so one register had to go into chain 0 to keep them within one flop. Header flag 14 went into
chain 0 between ``u_config_regs.step[15]`` and ``shot_number[0]`` (135 um away) and the flag into chain 1 between
``u_readout.header_range[12]`` and ``header_range[18]`` (5 um away), all four on the ungated ``adc_clk`` tree,
so no lockup latch is needed. The chains are now 1,135, 1,136, 1,135 and 1,135 flops long.

The ECO destroyed the wires of the 66 nets on the new cells' pins and routed them again incrementally. The
router's repair also moved wires of 33 neighbouring nets, which the sign-off command counts as 99 rerouted nets.

::

    [INFO DRT-0199]   Number of violations = 252.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed worst setup 5.004 ns, worst hold 0.175 ns, 0 slew or capacitance misses
    eco: 19 cells added, 98 fillers removed, 0 fillers added, 66 nets routed again

The ECO's own check times the 91 endpoints that it changes (the new registers, read data bit 6, output bit 14,
the release registers on the joined nets and every register on the two leaves) in all four modes at both corners,
on global-route parasitics, and stops under 0.1 ns or at a slew or capacitance miss. No hold or slew repair was
needed. The whole ECO took 19 minutes on eight threads, and the seal and fill 6 more.

Trials before this run
----------------------

- A first trial stitched the flag between ``u_range_tracker.measured[11]`` and ``measured[17]``, both behind the
  range tracker's clock gate, which changed clock branch twice without a lockup latch (review finding E3). The
  ECO now picks neighbours on the ungated tree only.
- A first trial legalized the new cells with the detailed placer in windows cleared of fillers. It put both
  registers over 200 um from their pins, since the placer took the first free room. The ECO now finds the room
  itself.
- The first routed trial named each new net as its driving cell, which the final Verilog cannot hold
  (yosys: "Cannot add cell `\eco_clipped_beat' because a signal with the same name was already created").
  The nets now end in ``_output``.
- The seal and fill stage hung once in ``flow/fill.py``'s worker pool (a worker waiting on a lock after its
  fork, with no CPU time for 14 minutes). It was killed and run again, and then took 6 minutes.

Sign-off of this layout
-----------------------

Run signoff-7 judged this layout with the ECO's own configuration: SIGNOFF PASS, with the frozen design kept
(0 cells moved or removed, 19 added, 99 nets rerouted), the slack of every mode and corner within 2 ps of release
1.1's, and the IR drop of both workloads unchanged. Its record gives the tables before and after.
