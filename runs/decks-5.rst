decks-5: the kit's extra DRC rules on release 2.2's final GDS
=============================================================

The kit's extra rules ran with the same command as in runs decks-2 to decks-4::

    signoff run signoff/anafi_lar.toml -D decks=extra --only drc --out build/signoff/decks_extra

It started at 16:35 on the GDS of run signoff-18 (commit a538a1c's timing round without the spare lock), beside
that run's sign-off, the release build and the sign-off run signoff-19, and finished at 18:57::

    PASS  drc          3 of 3 items passed, 8494 s
            note: not counted: 1045 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL anafi_lar (not signed off): 1 passed; not run: ...

The deck item reads "ran 863 KLayout rules, density". The GDS that it checked equals the one that run
signoff-19 checked record for record, once the date records are left out (the same SHA-256 over 17,348,293
records), since the spare lock changes the database and the DEF but no shape. These rules therefore ran on
release 2.2's final layout.

.. list-table::
   :header-rows: 1

   * - part
     - markers
     - time
     - peak memory
   * - front, back, wells (the kit's deck)
     - 0 (back: the 1,045 Pad.fR markers inside the pads, not counted, as in every run)
     - 5 to 9 min each
     - 2.3 GB
   * - density
     - 0
     - 11 min
     - 1.5 GB
   * - extra1, extra2, extra3, extra5
     - 0
     - 6 to 12 min each
     - 2.4 GB
   * - extra4 (latch-up LU.c and LU.c1)
     - 0
     - 1 h 45 min
     - 1.9 GB
   * - extra0 (179 rules)
     - 0
     - 2 h 15 min
     - 4.0 GB

Every rule of the kit's decks, the extra ones included, found no marker on release 2.2's final GDS. Part extra0
took 2 h 15 min here, against 3 h 14 min in run decks-2, beside the runs named above, and the machine's memory
was not exhausted this time.
