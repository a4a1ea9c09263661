decks-4: the kit's extra DRC rules on release 2.1's layouts, stopped by memory
===============================================================================

The kit's extra rules ran with the same command as in runs decks-2 and decks-3::

    signoff run signoff/anafi_lar.toml -D decks=extra --only drc --out build/signoff/decks_extra

first on the GDS of run signoff-15 (commit 8d498f6, from 10:54) and then on that of run signoff-16 (commit
50cfbfd, from 11:46, out folder ``decks_extra_final``). Both GDS differ from release 2.1's final one only by the
timing round's last two fixes: the copy of the reset mux and its nets, and the antenna diodes of run signoff-17
with the nets that they rerouted.

At 12:21 the machine ran out of memory, with both runs, a sign-off run and two layout builds at once. The kernel
stopped the part of 179 rules (extra0) of both runs and the sign-off run of signoff-16. The commands therefore gave
no verdict, and the drc check of the extra rules is not passed. The parts that finished found no marker:

.. list-table::
   :header-rows: 1

   * - part
     - GDS of signoff-15
     - GDS of signoff-16
   * - front, back, wells (the kit's deck)
     - 0 (back: 1,045 Pad.fR markers inside the pads, not counted, as in every run)
     - 0 (the same 1,045 Pad.fR markers)
   * - density
     - 0
     - 0
   * - extra1, extra2, extra3, extra5
     - 0
     - 0
   * - extra4 (latch-up LU.c and LU.c1)
     - not finished when this record was written
     - stopped with its run
   * - extra0 (179 rules)
     - stopped by the kernel after 1 h 27 min
     - stopped by the kernel after 35 min

Part extra0 took 3 h 14 min in run decks-2, so a run started on the final GDS at 12:47 could not end before the
session did. Nothing of the extra rules has run to the end on release 2.1's final GDS.
