route-10: supply vias and stream drivers
========================================

The sign-off decks on the route-8 layout had found TopVia2 and TopVia1 markers (TV2.a 990, TV2.b 1,911,
TV1.a 90, TV1.b 81) with M5.b 6 and TM1.b 4. A listing of every supply cut in the floorplan database gave the
causes:

- The pad stubs' TopVia2 arrays were drawn over the ring corners and the strap crossings, where pdngen had
  already put its own arrays, so cuts overlapped or stood 0.3 um apart.
- A TopMetal1 strap crossed the west edge of ``u_capture_ram_3`` (1,867.3 to 1,873.3 um against 1,872.96), and
  the memory grid, drawn over the macro's boundary, put its Metal5 vias beside the strap's row vias.
- A TopMetal1 stub of one supply ran 0.68 um beside a strap of the same supply.

The pad stubs now keep 5 um from the straps of both supplies or overlap them, and leave out any TopVia2 cut
within 1.06 um of one already there (810 were left out). The TopMetal1 offset moved from 20 to 10 um, which
keeps every strap at least 2.6 um from a macro edge, and the memory grid stays over the macros. The same
listing on the new floorplan found no cut pair under its spacing rule.

The stream output registers lost up to 2 ns at slow on wires to buffers that placement had left far away.
The clock-tree hook now moves those buffers beside the registers.

Result
------

The flow ran from the floorplan (``make final``, eight threads) with no global-route overflow (9.9% of the
resources used, TopMetal2 2.3%) and no router violations. Sign-off on the routed database, before the timing
round:

.. list-table::
   :header-rows: 1

   * - item
     - next-1
     - route-10
   * - stream output setup, slow (ns)
     - -0.17
     - -0.0065 (``out_data[1]``)
   * - hold, bist / scan (ns)
     - -0.20 / -0.13
     - -0.16 / -0.23
   * - slew / capacitance over the limit (pins)
     - 6 / 3
     - 6 / 9

The remaining setup miss sits on the register's output, 264 fF and 1.45 ns at slow: its other loads, the next
scan cell among them, were stitched before the registers moved. That led to route-11.

The drc check alone on this layout with the eco round applied (``signoff run --only drc``, the kit's extra rules
left out) found in the back-end deck only TM2.bR twice, signal wires on TopMetal2 3.3 and 4.7 um beside a
10 um strap over more than 50 um, besides the Pad.fR markers of the kit's bond pad, which the command does not
count. That led to route-12. The front-end and well decks found nothing, and the density rules failed as before
(AFil.g, AFil.g2, GFil.g, M1Fil.h to M5Fil.h), since the layout still had only the kit's metal fill. The run
took 19 minutes.
