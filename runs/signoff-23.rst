signoff-23: the layout of commit 6f65a0c, with two logic pins over their slew limit
==================================================================================

Commit 6f65a0c's timing round ran on the routed database of run signoff-20. Its limit loop now also took the
memory inputs over 0.55 ns of slew and upsized four of their drivers (among them ``place9642``, ``sg13g2_buf_2`` to
``sg13g2_buf_4``, for ``u_window_ram_1``'s ``A_DIN[15]``), and 246 drivers in all. The antenna loop ended after two
rounds (75 violations and 108 diodes, then 2 and 3). Routed utilization was 53.37%.

``signoff run signoff/anafi_lar.toml --record`` ran in the working folder::

    FAIL  electrical   33 of 37 items passed, 430 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _28237_/A 2.534 ns (at most 2.507), _28236_/Y 2.533 ns (at most 2.507)
            (the same in link, bist and scan)
    PASS  slack        81 of 81 items passed, 610 s

The memory inputs now pass, and so do slack, clocks, drc (1,284 s), lvs, ir, gatesim and mutants.

The failing net runs from ``_28236_`` to ``_28237_``. Like the memory input of run signoff-22, it was routed again
in the round after the round had judged its slew on the extraction of the database that it started from. An
extraction of the final routes with the platform's rules, nominal, read 2.273 ns at its load pin, so the round's
own routes read about 11% under sign-off's at slow. Commit 129e754 extracts the round's own routes after its
antenna repair, upsizes the driver of every pin over 85% of its slew limit at slow, and routes those nets again,
up to three times. Its first build stopped in the router (``DRT-0297``, a split buffer renamed after the
router had run), and commit 83fb433 lets those rounds only resize.
