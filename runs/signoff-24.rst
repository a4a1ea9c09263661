signoff-24: the layout of commit 83fb433, timing and electrical only
====================================================================

Commit 83fb433's timing round ran on the routed database of run signoff-20. After its antenna loop (75
violations and 108 diodes, then 2 and 3) it extracted its own routes with the platform's rules and judged slew
against 85% of each limit at slow::

    eco: limit round 1 on the extracted routes: 26 pins near a slew limit, 1 drivers changed
    eco: limit round 2 on the extracted routes: 25 pins near a slew limit, 0 drivers changed

The one change was ``_31226_`` (``sg13g2_a21oi_1`` to ``_2``) for ``u_capture_ram_2``'s ``A_MEN``. Routed
utilization was 53.37%, and ``make check-floorplan-final`` passed.

With the session's time nearly spent, only part of sign-off ran on it, in its own folder::

    signoff run signoff/anafi_lar.toml --only parasitics,electrical,slack,clocks --out build/signoff/partial24

    PASS  parasitics   3 of 3 items passed, 144 s
    FAIL  electrical   33 of 37 items passed, 145 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _28237_/A 2.534 ns (at most 2.507), _28236_/Y 2.533 ns (at most 2.507)
            (the same in link, bist and scan)
    PASS  slack        81 of 81 items passed, 146 s
    PASS  clocks       29 of 29 items passed, 206 s
    figures: period_ns=10 setup_slack_ns=0.79758 hold_slack_ns=0.02332
    SIGNOFF FAIL anafi_lar (not signed off): 3 passed; failed: electrical; not run: ...

The pin is the one of run signoff-23. Its driver ``_28236_`` is an ``sg13g2_nand4_1``, which has no stronger size
in the library, and the limit rounds on the round's own routes only resize, since the router could not route a
buffer that the round had renamed (``DRT-0297``, commit 83fb433). The net ``_07253_`` runs about 390 um from
(1,359, 1,508) to ``_28237_`` (``sg13g2_nand2_1``) at (1,748, 1,402). It stands open in ``signoff/pending``. A
split buffer that keeps the name that ``insert_buffer`` gives it, or a split in the limit loop before the first
detailed route with a margin for the reroute, would answer it; neither was tried.

The other checks of sign-off, drc and lvs among them, did not run on this layout. ``make pad-drc`` and ``make
strict-antenna`` were started on its GDS and had not finished when the session's work stopped, so no own check
but ``make check-floorplan-final`` has a result on it.
