decks-3: the kit's extra DRC rules on release 2.0, not finished
===============================================================

The kit's extra rules ran with the same command as in run decks-2, on the GDS of run signoff-11 (the layout before
the last timing round's gate balancing and chain-end moves, which reroute about 440 nets and change no cell's
place but those of the round's new and resized cells), at commit 9c404a3::

    signoff run signoff/anafi_lar.toml -D decks=extra --only drc --out build/signoff/decks_extra

It started at 21:05 beside the other runs of the release. The command split the decks into KLayout sessions of
their own, each flat on one thread. When the session had to land, every part but one had finished, with no
marker:

.. list-table::
   :header-rows: 1

   * - part
     - finished
     - markers
   * - front, back, wells (the kit's deck)
     - 22:06 to 22:16
     - 0 (back: 1,045 Pad.fR markers inside the pads, not counted, as in every run)
   * - density
     - 21:39
     - 0
   * - extra1, extra2, extra3, extra5
     - 21:38 to 21:55
     - 0
   * - extra4 (latch-up LU.c and LU.c1)
     - 00:58
     - 0
   * - extra0 (179 rules)
     - not finished after 4 h 15 min
     - unknown

Part extra0 took 3 h 14 min in run decks-2 on a lightly loaded machine, and here it ran beside two sign-off runs,
two layout builds and a CI run. It was stopped with the session, so the command gave no verdict, and the drc check
of the extra rules is not passed. The extra rules have not run on release 2.0's final GDS at all. Both need a run
of their own: ``signoff run signoff/anafi_lar.toml -D decks=extra --only drc``, on the final GDS, with about
3 h 30 min to spare.
