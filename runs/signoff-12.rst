signoff-12: release 2.0's final layout, own checks
==================================================

The timing round of commit 7b9e1f2 balanced the arithmetic gate's branch and ended every chain on a register with
a reset, and then repaired and routed as before::

    eco: clock gate u_core.u_range_tracker.u_arithmetic_gate.u_cell clock input moved from clknet_1_0_0_adc_clk_tap_out to adc_clk_tap_out
    eco: chain to st_bist_done ended on u_core.u_history_ram_0.read_register\[62\]$_DFF_P_ without a reset, now on u_core.u_config_regs.command_data\[10\]$_DFFE_PN0P_, 135.3 um from it
    eco: chain to st_bist_fail ended on u_core.u_capture_ram_3.read_register\[28\]$_DFF_P_ without a reset, now on u_core.u_readout.data_register\[7\]$_DFF_PN0_, 37.4 um from it
    eco: eco_split_1 sg13g2_buf_4 splits _10078_ for _30837_/Y
    eco: 216 new or resized cells
    eco: 435 nets to route again

The working build and a clean clone with an empty ``HOME`` built the same final DEF and netlist (checksums
``731adf66...`` and ``d8142ee7...``). ``runs/signoff.csv`` was renewed in the working folder with ``signoff run
signoff/anafi_lar.toml --record --only parasitics,bench,size,placement,routing,exceptions,slack,power,constrained``
(commit dc5024f). The whole sign-off at the release bars is run release-4, in the clone.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11
     - signoff-12
   * - setup slack, every mode, slow
     - +0.312 ns (``st_bist_done``)
     - +0.361 ns (``st_bist_done``)
   * - hold slack, every mode, fast
     - +0.079 ns
     - +0.079 ns (the servo's shot threshold into history 2's ``A_DIN[1]``)
   * - ``adc_clk`` insertion at slow, every mode
     - 2.353 to 3.041 ns
     - 2.404 to 2.804 ns
   * - ``adc_clk`` skew, slow / fast
     - 0.688 / 0.234 to 0.260 ns
     - 0.400 / 0.267 ns
   * - power, power virus
     - 90.10 mW
     - 90.10 mW
   * - cells
     - 585,336 um2
     - 585,369 um2

Own checks
----------

``make -k`` of every own check on this layout, with each negative run, gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - negative runs
   * - floorplan, placed and routed
     - pass: 50.94% placed, 53.07% routed (50.49% and 52.62% without the spares), TM2.bR clean
     - moved macro, shrunk core and TopMetal2 line each fail on their item
   * - spare cells
     - pass: 49 groups, 1,813 tied inputs on 294 ties, 784 open outputs, worst register 238.8 um from a full group
     - group 1_6 removed fails the count, chain and distance (350.3 um); a cut input fails the ties
   * - scan shift, final netlist
     - pass: chains of 1,160, 1,160, 1,159 and 1,160 flops, capture, unload and the exit to functional mode
     - chain 0 broken is found
   * - four-state simulation
     - pass: no output unknown in func, link, bist and scan
     - ``ring_dout`` without its reset is unknown in every mode
   * - clock report
     - pass: insertion 2.404 to 2.804 ns at slow and 0.993 to 1.260 ns at fast, skew 0.400 and 0.267 ns, in every mode
     - the delayed register, the delayed ring register in scan alone, and the routed database's parasitics each fail
   * - reset band
     - pass: 2.129 to 2.834 ns at slow, 0.880 to 1.168 ns at fast
     - with the data cells three times as slow the late edge reaches 4.721 ns and fails; twice as slow reached only
       3.753 ns on this layout, so the negative run's factor was raised (commit f94ab4a)
   * - pinout
     - pass: 90 pads in the specification's order, unchanged from release 1.2 but for the header line
     - two swapped pads are found
   * - IO supply estimate
     - pass: 16 of 16, at most 42.6 mA average and 383 mA peak on the east pair against 1.07 and 1.24 A
     - the rating at 3% fails
   * - fill time-out, bench at four filters
     - ``make bench-filters4`` passes
     - the fill stopped after 1 s fails the stage; core and model at different counts fail
   * - views
     - pass: 12 models, netlist slack equal to the database's in every mode at slow and fast
     - a swapped scan model and a swapped SPEF are both found
   * - fill coupling
     - **fail**: the bound for setup at slow is -0.113 ns in func, link and bist
     - +0.001 ns of sign-off slack fails as it must

The fill-coupling bound sets the largest loss at any endpoint against the worst slack anywhere. The largest loss
was 0.474 ns at ``u_core.u_config_regs.lead[13]`` (a path with +1.747 ns, +1.324 ns with the fill), and the worst
slack is the status output ``st_bist_done`` (+0.361 ns). In the check's own extraction the worst setup slack
fell from +0.579 to +0.362 ns with the fill, so no endpoint went negative there, but the bound is the check's
verdict and it failed. Release 1.2's largest loss was far smaller, and the cause of this one was not traced. It
stands in ``signoff/pending`` under ``fill_coupling``.

The least hold slack, +0.079 ns at fast, is 0.021 ns below the timing round's margin of 0.1 ns, as in release
1.2, on the servo's shot threshold into history 2's ``A_DIN[1]``.

