eco-14: timing round with hold repaired last
============================================

The timing round (``flow/eco.tcl``, flow variant ``eco``) of commit 6341d3b, on the routed database of route-13
(unchanged since signoff-5). Two changes from eco-13:

- Hold is repaired after every change that speeds a path up. In eco-13 the round repaired hold first and then
  upsized 104 drivers over their slew or capacitance limit; one of them, ``place8753`` (``sg13g2_buf_2`` to
  ``_4``), lies on the path from the servo's shot threshold into history 1's ``A_DIN[42]``, which the hold repair
  had brought to the 0.1 ns margin and sign-off then found at +0.016 ns at fast (run signoff-5). The round now
  sizes for setup, upsizes the drivers, repairs slew and capacitance, reads sign-off's parasitics of each corner
  again (the repair of slew and capacitance had replaced them with placement estimates), and then repairs hold in
  each of the four modes.
- In scan mode the round holds ``GATE`` at 1 on the link check's and the memory BIST's clock gates, as the scan
  constraints do, and each other mode gets back the ring pins' functional budget on ``ring_clk`` (before, the
  scan mode's budget on ``adc_clk`` stayed set for the sizing that followed it).

A session of its own on the database before the round (read both corners' files, report, estimate from placement,
report, read both files again, report; not committed) showed that reading the files again restores the extraction:
the worst hold slack in func at slow went from +0.130 ns (extracted) to +0.210 ns (placement estimate) and back to
+0.130 ns, and the hold slack into history 1's ``A_DIN[42]`` at slow from +0.786 to +0.594 and back to +0.786 ns.

Slack of the round
------------------

The round's own report, in ns, with sign-off's parasitics of each corner; the setup figure in scan uses the
round's 2.5 ns budget for the ring pins (sign-off gives them 10 ns of 40), so it is harder than sign-off's by
design:

.. list-table::
   :header-rows: 1

   * - mode
     - routed, slow max / min
     - routed, fast max / min
     - after the round, slow max / min
     - after the round, fast max / min
   * - func
     - +0.077 / +0.130
     - +3.990 / +0.003
     - +0.506 / +0.330
     - +3.990 / +0.100
   * - link
     - +0.077 / -1.322
     - +3.990 / -0.585
     - +0.506 / +0.330
     - +3.990 / +0.100
   * - bist
     - +0.077 / -0.476
     - +3.990 / -0.253
     - +0.506 / +0.330
     - +3.990 / +0.100
   * - scan
     - -0.587 / -1.322
     - +3.835 / -0.585
     - -0.587 / +0.330
     - +3.835 / +0.100

With the two gates open, scan mode now also shows the link check's -1.322 ns at slow (``scan_in[0]`` into
``seen_pair[1]``), which link mode's repair had already covered in eco-13; the repair in scan found no endpoint
left. The figures after the round are the round's, in which the nets that it made or changed carry placement
estimates; sign-off's for the same layout are in run signoff-6.

Changes
-------

Sizing for setup resized 2 cells (worst setup +0.506 ns in the round, ``st_bist_done``). 104 drivers were upsized
for slew or 285 fF, and repair of slew and capacitance put in 13 buffers on 21 nets, as in eco-13. Hold repair
then added 68 buffers in func (78 endpoints within the margin), 2 in link and 13 in bist, none in scan. In all 202
cells were new or resized and 404 nets were routed again. The router reached no violation; the antenna check found
10 nets, which 17 diodes and a second routing pass cleared::

    [INFO DRT-0199]   Number of violations = 2546.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 10 net violations.
    [INFO GRT-0015] Inserted 17 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The round then removed the same four pad stubs as in eco-13 and wrote the database; the seal ring and the density
fill followed (``flow/finish.sh``).
