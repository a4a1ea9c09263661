route-11: stream register fan-out and the timing round
======================================================

The clock-tree hook now moves each stream register's other loads (the next scan cell and any other reader)
behind a sg13g2_buf_2 of their own beside the register, so the register drives only the short wire to its pad
chain. The flow ran again from synthesis in a separate work folder (eight threads), with no overflow and no
router violations.

Sign-off timing on the routed database, then after the timing round (``make eco``, flow/eco.tcl):

.. list-table::
   :header-rows: 1

   * - item
     - route-11
     - after the round
   * - setup, slow (ns)
     - +0.168
     - +0.166 (``st_busy``)
   * - stream outputs, setup slow / hold fast (ns)
     - met
     - +1.33 / +0.63
   * - hold, func and link, fast (ns)
     - -0.020
     - met
   * - hold, bist, slow (ns)
     - -0.20 (mbist address to BIST address)
     - met
   * - hold, scan, fast (ns)
     - -0.146 (acknowledge synchronizer)
     - -0.035 (``ring_frame`` to the ring shift register)
   * - slew over the limit (pins, slow)
     - 8
     - 1 (``u_history_ram_2`` A_MEN, 0.80 ns against 0.595)

The round repairs hold in the four modes in one session, switching the ``test_mode`` and ``scan_en`` case
analysis. Two misses were left:

- In scan mode the ring pins still carried their functional budget against ``ring_clk``, 25 ns, so each hold
  buffer on the ring shift register's input showed as a setup miss against the 10 ns session period, and the
  resizer refused it (RSZ-0064). The round now times the ring pins against ``adc_clk`` in scan mode, with a
  quarter of the session's period, as scan gives them 10 of its 40 ns.
- The resizer's slew repair sees placement estimates only, since the incremental global route gives it no trees
  for routed nets (RSZ-0074 when it tried). The routed wire to A_MEN is slower than the estimate. The round now
  first upsizes the driver of every pin that the extracted parasitics put over a slew or capacitance limit,
  then runs the resizer with 30% margins.

These changes were made while route-12 was being prepared, and run there.
