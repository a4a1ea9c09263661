route-12: TopMetal2 keep-outs and the first whole run on the new layout
=======================================================================

The global-route hook puts a routing obstruction 3.4 um wider than each TopMetal2 supply shape of 5 um or more
on every side (169 of them), so signal and clock wires keep the 5 um that TM2.bR asks. The timing round drops
the obstructions before it writes the database. The flow reran from global route (eight threads): no overflow,
TopMetal2 at 1.7% of its resources, no router violations. The round then added 42 hold buffers (func 5, bist 2,
scan 35), upsized 5 drivers, inserted 28 repair buffers and rerouted 264 nets with no violation and no antenna
fault (16 minutes). The density fill took 2.7 minutes.

``make signoff SIGNOFF_ARGS=--record`` on this layout (run signoff-2, 22 minutes for the command):

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1331 s
            fail pending/*: nothing fails under the pending row anafi_lar:drc: remove the row
    PASS  lvs          26 of 26 items passed, 1308 s
    OPEN  slack        78 of 81 items passed, 348 s
            fail output_setup/func/slow_1p08V_125C: -0.03548 ns (at least 0), u_core.status_pins[0]$_DFF_PN0_/Q to st_busy
    OPEN  electrical   33 of 37 items passed, 342 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place7238/X 327.8 fF (at most 300)
    SIGNOFF FAIL anafi_lar (not signed off): 27 passed; failed: drc, record; open: slack, electrical

The deck found nothing: drc and record failed only because their pending rows were still there. Every other
check passed, and so did the project's own checks (floorplan, scan shift, four-state simulation, clock report,
each with its negative run).

Two misses were left, both from the nominal extraction that the timing round uses, while sign-off's slow corner
takes 1.12 times the capacitance:

- ``place7238`` (sg13g2_buf_1) drives 292.7 fF nominal, 327.8 fF at slow. The round now judges capacitance
  against 265 fF.
- ``st_busy``: the scan-out mux ahead of the pad (sg13g2_mux2_1) drives 234 fF, and the pad's delay grows with
  the slew. The round now sizes cells on paths within 0.3 ns of a setup miss.

The second round of the timing ECO ran as the flow variant eco2 and became the final layout (signoff-3).
