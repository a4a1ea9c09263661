Integration notes
=================

This page is for the team that places ANAFI-LAR on its board and in the instrument. The pins, registers and
stream are given in :doc:`interface`.

Power-up and configuration
--------------------------

Start ``adc_clk`` and ``ring_clk`` first, and hold ``rst_n`` and ``ring_rst_n`` low with ``test_mode`` at 00 and
``scan_en`` low. Release ``ring_rst_n`` and then ``rst_n`` after their minimum lengths. Configure the chip over
the register ring: write the window table for the first shots (word 0, then word 1 of each entry), then the
BACKGROUND, GATE, SERVO and TRACKER registers and the initial thresholds, and set CONTROL last. The first shot
marker must come at least 64 words after the core reset's release.

Shots and readout
-----------------

Each rising edge of ``shot_t0`` starts a shot if none is in progress. The record of a captured shot leaves the
east pads one beat per ``out_clk`` cycle, 8 + 8W beats in all, and the next gate must open after the record's last
beat to be captured. With the full 1,024-word gate that allows one captured shot about every 9,300 cycles
(93 us). Shots that come faster are still processed (servo, history, tracker) but are not captured, and the
skipped-capture counter in COUNTERS counts them.

The receiver of the stream samples ``out_data``, ``out_valid`` and ``out_last`` on the rising edge of ``out_clk``
and needs 4.0 ns of setup and no hold at its pins.

Test modes
----------

To change ``test_mode``, hold both resets low, change the pins, keep ``ring_rst_n`` low for two more ``ring_clk``
cycles, and release both resets. In link check mode the ADC must repeat its 33-word walking-one sequence; the
chip judges every block of 33 words, and ``st_link_fault`` and the LINK registers show the last block's result.
In memory BIST mode the BIST starts at the core reset's release and ends with ``st_bist_done``. In scan mode the
four status pads carry ``scan_out[3:0]``, and ``scan_en`` may change only with ``adc_clk`` stopped.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of the final layout into ``build/views/``. The
final layout is the flow variant ``eco``: the routed database after the timing round (``flow/eco.tcl``), sealed
and filled.
