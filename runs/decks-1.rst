decks-1: the kit's extra DRC rules on the release 1.2 GDS
==========================================================

The sign-off command ran its DRC check once with the kit's extra rules on the GDS of run signoff-7 (the ECO
layout, identical to release-3's), with the decks variant of the ECO's configuration::

    signoff run signoff/anafi_lar_clipped.toml -D decks=extra --only drc --out build/signoff/decks_extra

``-D decks=extra`` includes ``signoff/decks_extra.toml`` in place of ``decks_fast.toml``, and nothing else changes.
The command started at 05:54 beside other runs and split the deck into parts, each in a KLayout session of its
own.

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time
     - markers
   * - front, wells, back, density
     - the rules of every sign-off run
     - 9 to 20 min each
     - 0 (and the 1,045 Pad.fR markers inside the kit's pads, which the command does not count)
   * - extra1, extra2, extra3, extra5
     - extra rules, among them LU.a, LU.d, LU.d1 and the recommended metal rules
     - 11 to 22 min each
     - 0
   * - extra0
     - 181 extra rules (seal ring, pSD, NW, CntB, npnG2, Pad, resistors, MIM and more), flat, one thread
     - not finished: 3 h 45 min on one core when the session had to stop
     - none known
   * - extra4
     - LU.c and LU.c1 (latch-up), flat, one thread
     - 3 h 20 min (12,025 s)
     - 0

The latch-up rules LU.c and LU.c1 took 3 h 20 min here, against 103 minutes on the layout of run signoff-1, which
had no density fill yet; the fill's 610,000 metal boxes and 48,000 Activ and GatPoly shapes on each layer are
checked flat. No part that finished found a marker.

The part extra0 had not finished when the session had to land, and a stop ends every run, so its 181 rules have no
result on this layout. It stands in ``signoff/pending`` under the project's own key ``extra_drc_rules``. To finish
it, run the command above alone, with nothing else beside it, and allow at least four hours.

Run decks-2 repeated the command on the same GDS with nothing heavy beside it, and every part finished with no
marker, extra0 after 3 h 14 min.
