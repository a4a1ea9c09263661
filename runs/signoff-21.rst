signoff-21: the layout of commit 36ab749, with two items failed
===============================================================

Commit 36ab749's timing round ran on the routed database of run signoff-20 (the stages before it were
unchanged), with its clock moves and a hold margin of 0.15 ns. It moved five register clock pins one buffer down
the tree, among them ``u_history_ram_1.read_register[42]``, and added about 200 cells more than run signoff-20's
round (983 new or resized cells against 777). Routed utilization came to 53.46%. The antenna loop ended after two
rounds (62 violations and 93 diodes, then 1 and 1).

``signoff run signoff/anafi_lar.toml --record`` ran in the working folder::

    FAIL  electrical   25 of 37 items passed, 455 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_490_adc_clk_tap_out/X 9 (at most 8)
            (the same in every mode and corner)
    FAIL  slack        80 of 81 items passed, 459 s
            fail hold/scan/fast_1p32V_m40C: -0.022807 ns (at least 0), scan_en to u_core.u_window_ram_0.read_register[14]$_DFF_P_/SCE; 3 of 14933 endpoints miss, by 0.03179 ns in all
    PASS  clocks       29 of 29 items passed, 728 s

and every other check passed, drc (1,704 s), lvs (26 of 26), gatesim, mutants and ir among them, with the verdict
``SIGNOFF FAIL anafi_lar (not signed off): 28 passed; failed: slack, electrical``. The run wrote its figures to
``runs/signoff.csv``, which run signoff-22 wrote again. ``make pad-drc`` passed on its GDS.

The clock slew item passed after the moves. The fanout item failed because one register went to a leaf buffer
that already drove eight loads. The hold miss showed that the margin was not the cause: the round never timed
``scan_en`` in scan mode (see run signoff-20, which this run's diagnosis corrected). Commit deca80e gives the
round's scan mode the scan inputs' budget on ``scan_en``, moves a register only to a buffer with fewer than
8 loads, and takes the margin back to 0.1 ns.
