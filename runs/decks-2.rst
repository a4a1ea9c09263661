decks-2: the kit's extra DRC rules on the release 1.2 GDS, every part finished, no marker
========================================================================================

Run decks-1 left the part extra0 of the kit's extra rules unfinished after 3 h 45 min, when the session had to
land. This run repeats the same command on the same GDS, the ECO layout of runs signoff-7 and release-3 (the
file ``6_final.gds`` of the flow variant ``clipped``, unchanged since run clipped-1), at commit 6458422::

    signoff run signoff/anafi_lar_clipped.toml -D decks=extra --only drc --out build/signoff/decks_extra

It started at 10:03 and nothing else heavy ran beside it at first. From 10:13 to 11:30 a run of ``make
signoff-1.1`` (run signoff-8) ran beside it at a lower priority. A second session of the kit's extra rule deck,
in deep mode on six threads, was started at 10:08 as a possible stand-in; it ran on one core for most of the
time, was still deriving its layers after 3 h 20 min (at the rule deck's abutting-tie derivations), and was
stopped once this run had finished. It gave no result and is not a check.

The command split the decks into KLayout sessions of their own, each flat on one thread:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time
     - markers
   * - front, wells, back, density
     - the rules of every sign-off run
     - 9 to 20 min each (front 536 s, wells 1,117 s, back 639 s, density 1,191 s)
     - 0, and the 1,045 Pad.fR markers inside the kit's pads, which the command does not count
   * - extra1, extra2, extra3
     - one extra rule each (LU.a, LU.d, LU.d1)
     - 1,266 s, 1,143 s, 967 s
     - 0
   * - extra5
     - 93 results of the recommended metal, fill, via and slit rules
     - 736 s
     - 0
   * - extra4
     - LU.c and LU.c1 (latch-up)
     - 10,615 s (2 h 57 min)
     - 0
   * - extra0
     - 181 extra rules (194 results in its log: NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD, nSDB, EXTB, Sal,
       Cnt, CntB, npnG2, npn13G2, the resistors, nmosi, Sdiod, Pad, Seal, MIM, the digital NW rules and LBE)
     - 11,629 s (3 h 14 min)
     - 0

The command's verdict on its only check::

    PASS  drc          3 of 3 items passed, 12215 s
        note: not counted: 1045 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
              Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL anafi_lar-clipped (not signed off): 1 passed; not run: lock, design, bench, ...

The items were ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0 cells differ) and
``deck`` (863 KLayout rules and the density rules). The end of extra0's log::

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    2026-12-26 13:26:34 +0000: Memory Usage (4260284K) : KLayout DRC run for maximum ruleSet completed in 11628.97 seconds

The whole run took 3 h 24 min. Every rule of the kit's decks, the extra ones included, has now found no marker on
the release 1.2 GDS outside the kit's own pads, and the row ``extra_drc_rules`` leaves ``signoff/pending``.
SIGNOFF PARTIAL is the verdict of any ``--only`` run: this run judges the decks alone, and the release's other
checks are those of run release-3.

The two long parts are the latch-up rules (extra4) and the part of 181 rules (extra0), both flat on one core. On
the layout of run signoff-1, before the density fill, LU.c and LU.c1 took 103 minutes; here they took 2 h 57 min,
against 3 h 20 min in decks-1, which ran beside a clean-clone build.
