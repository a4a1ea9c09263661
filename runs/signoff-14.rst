signoff-14: the reply repair laid out, one net over its capacitance limit
=========================================================================

The RTL of commit f589ba4 (run signoff-13's repairs, and reply registers that a core reset leaves alone) was
built again from synthesis with ``make layout`` and signed off with ``signoff run signoff/anafi_lar.toml`` in the
working folder. The timing round balanced the arithmetic and BIST gates' branches (+0.206 and +0.207 ns late
before), ended two chains on registers with a reset and split three slew violators::

    eco: clock gate u_core.u_range_tracker.u_arithmetic_gate.u_cell clock input moved from clknet_1_0_1_adc_clk_tap_out to clknet_1_0_0_adc_clk_tap_out
    eco: clock gate u_core.u_bist_gate.u_cell clock input moved from clknet_2_1_1_adc_clk_tap_out to clknet_2_1_0_adc_clk_tap_out
    eco: 83 drivers upsized

The command gave 29 passed and two failed. Gate simulation, with the seed that failed in run signoff-13, now
passed in every run on both netlists::

    FAIL  electrical   33 of 37 items passed, 410 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_history_ram_1.read_register[27]$_DFF_P_/Q 310.2 fF (at most 300)
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 8930, recorded as 9040 (within 0.02)

The record's miss was expected as in run signoff-13. The net of ``read_register[27]`` already held 310 fF on
the routed database before the timing round. The round upsizes the driver of every pin over 285 fF on sign-off's
parasitics, and 85 pins were over. It upsized 83. Its lookup took the instance name from the timer's report and
asked the database for it, but the database escapes the brackets of register names
(``read_register\[27\]``), so both register drivers on the list were not found, and the procedure returned
without a word. The round now finds the instance through the timer and says when a pin is not found (commit
8d498f6). The layout was built again from the routed database (run signoff-15).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13
     - signoff-14
   * - setup slack, every mode, slow
     - +0.525 ns (read multiplexer)
     - +0.291 ns (``st_busy`` output)
   * - hold slack, fast
     - +0.061 ns
     - +0.052 ns (scan, ``scan_en`` to a readout register), +0.092 ns in the other modes
   * - power, power virus
     - 90.0 mW
     - 90.6 mW
   * - IR drop, power virus
     - 0.287% (3.44 mV)
     - 0.295% (3.54 mV)
   * - cells, placed / area
     - 32,625 / 589,183 um2
     - 32,582 / 591,001 um2, utilization 53.23%

No own check or extra DRC rule was run to the end on this layout.
