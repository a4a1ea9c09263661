signoff-15: every check of the command but the record, and a reset band past 4 ns
==================================================================================

The timing round of commit 8d498f6 found the register drivers by the timer's names and upsized every driver over
285 fF or its slew limit on sign-off's parasitics, registers among them::

    eco: u_core.u_history_ram_1.read_register\[27\]$_DFF_P_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2 for u_core.u_history_ram_1.read_register[27]$_DFF_P_/Q

``signoff run signoff/anafi_lar.toml`` in the working folder then passed 30 checks, electrical among them. Only
the record failed, on the number of excepted endpoints (8,930 against release 2.0's 9,040), as in runs signoff-13
and signoff-14. Setup slack was +0.289 ns at slow (``st_busy`` output), hold +0.048 ns at fast (scan), the
power-virus power 90.6 mW and its IR drop 0.295% (3.54 mV).

The own checks passed but one. ``make reset-band`` measured the core reset release's band at 3.378 to 4.547 ns
at slow, over the interface's 4 ns::

    FAIL reset band slow: a ring_clk edge 4.547 ns after the release may be missed, at or over the interface's 4.0 ns

The path ran from ``u_core.reset_register`` through the mux of ``u_core.core_reset_n``, which drives the whole
core reset tree, and three of the tree's buffers to the first flop of the ring side's synchronizer. Release 2.0
took the release at the synchronizer's asynchronous resets instead, and run signoff-13's tree happened to reach
the flop in 3.562 ns. The timing round now gives that flop a copy of the mux with the same inputs (commit
50cfbfd), and the round was run again on the same routed database (run signoff-16).

The kit's extra DRC rules were started on this GDS beside the next builds (run decks-4).
