next-1: layout of the frozen RTL
================================

The flow ran from synthesis with the registered read data and status pins and with ``test_mode`` free in the
flow's constraints (``make final PD_WORK=build/pd_next``, eight threads). Global route had no overflow, detailed
route no violations and no antenna faults. The design holds 31,081 standard cells (564,375 um2 without fill),
4,539 flops, 7 lockup latches and 3 clock gates, and utilization is 51.5%.

The supply round (a script since folded into the timing round, ``flow/eco.tcl``) connected the supply pins of 108 dont_touch delay cells, which
global_connect had passed over. The sign-off command then ran every check but the decks, in three parts::

    PASS size, structure, equiv, crossings, rtl, gatesim
    PASS antenna, placement, routing, grid, macros, parasitics, power, ir, corners, clocks, exceptions, sdc, constrained
    FAIL slack, electrical

    ir drop/VDD 0.29225 % (at most 1.6), 3.51 mV;  drop/VSS 0.25825 % (at most 1.6), 3.1 mV
    power_mw=88.336 (macro 23.8, pad 16.0, clock 21.8) over the power-virus window 38,985 to 49,225 ns

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - cause
   * - stream output setup, slow
     - -0.17 ns, 5 of 23 ports
     - five delay cells after each register for hold at fast leave too little setup at slow on the longest pad
       routes (up to 1,015 um, not length-matched)
   * - hold, func and link, fast
     - -0.033 ns, 1 endpoint
     - servo register to history_ram_2 A_DIN
   * - hold, bist, slow to fast
     - -0.20 ns, 11 to 17 endpoints
     - mbist address to the history macros' BIST address pins
   * - hold, scan, every corner
     - -0.13 ns, up to 36 endpoints
     - config_regs acknowledge to the ring acknowledge synchronizer with the ring registers on adc_clk
   * - slew and capacitance, slow
     - 2.694 ns (limit 2.507), 371.7 fF (limit 300)
     - a few long nets after routing

Clock insertion from the ``adc_clk`` pad is 2.195 to 2.530 ns at slow (skew 0.335 ns) and 0.994 to 1.196 ns at
fast (skew 0.202 ns), measured by ``scripts/clock_report.tcl`` with one corner loaded. The scan shift
simulation (``scripts/scan_shift_sim.py``) passed on this netlist: four chains of 1,134 and 1,135 flops shifted, captured
and unloaded, and after leaving scan mode in the specified order the first ring reply was none and CONTROL and
GATE held their reset values. The hold misses are small and suit an ECO round of delay cells on the routed
database. The stream outputs need the chain split between
slow setup and fast hold, or matched routes.
