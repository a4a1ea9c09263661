band-1: the core reset release band on the layouts of releases 1.2 and 1.1
=========================================================================

``make reset-band`` and ``make reset-band-fails`` (``scripts/reset_band.tcl``, verification page, section Reset
release band) ran on release 1.2's layout with the parasitics of run signoff-7 (``ECO_VARIANT=clipped
CLOCK_PARASITICS=build/signoff/anafi_lar-clipped/parasitics``), and on release 1.1's layout with those of run
signoff-8 (the targets' defaults). Until this run the interface's 4 ns band was an estimate from signoff-6's timing
reports.

Release 1.2, per flop of the ring side's core reset synchronizer, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - flop
     - recovery slack
     - late edge
     - removal slack
   * - slow
     - ``first``
     - 6.703
     - 3.297
     - 2.583
   * - slow
     - ``second``
     - 7.499
     - 2.501
     - 1.866
   * - fast
     - ``first``
     - 8.681
     - 1.319
     - 1.029
   * - fast
     - ``second``
     - 8.989
     - 1.011
     - 0.749

::

    slow: band 1.866 to 3.297 ns, limit 4.0 ns, PASS
    fast: band 0.749 to 1.319 ns, limit 4.0 ns, PASS

Release 1.1's layout gives the same lines, since the ECO left these nets alone. The late edge at slow is the path
below, excerpted from the slow session's report: the release leaves the register 2.83 ns after the ``adc_clk`` edge
at the pin, reaches the synchronizer's reset 1.46 ns later through the functional side of the scan reset mux and
two placement buffers, and meets a ``ring_clk`` tree of 1.31 ns and a recovery time of 0.32 ns::

    2.47 ^ u_core.reset_register$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    2.83 ^ u_core.reset_register$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2.97 v _30440_/Y (sg13g2_nand2_1)
    3.41 ^ _30441_/Y (sg13g2_nand2_1)
    3.89 ^ place7477/X (sg13g2_buf_4)
    4.29 ^ place7319/X (sg13g2_buf_1)
    4.29 ^ u_core.u_ring_if.u_core_reset.first$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   11.31 ^ u_core.u_ring_if.u_core_reset.first$_DFF_PN0_/CLK, ring_clk edge at 10.00
   10.99   data required time, after the library recovery time of 0.32
    6.70   slack (MET)

The negative run derates the data cells' late delays by 2.0 at slow, and the check failed as it must::

    FAIL reset band slow: a ring_clk edge 4.928 ns after the release may be missed, at or over the interface's 4.0 ns

The figures leave out clock jitter and the board's skew between the ``adc_clk`` and ``ring_clk`` pins.
