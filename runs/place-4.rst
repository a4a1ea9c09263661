place-4: core sized for 53% inside the pad-bound die
====================================================

The die stays 2,750 x 2,650 um, and the core is now sized from the cells and memories instead of the die:
1,895 x 1,850 um (snapped to 1,894.6 x 1,848.4 um, 489 rows), x = 455 to 2,350 um, with the spare 55 um in the
west gap. The second set of TopMetal2 straps (offset 45 um) halves each supply's TopMetal2 pitch over the core,
and the TopMetal1 straps keep their earlier lattice (offset 55.28 um from the snapped core edge). The floorplan
review's findings C5 and C8 were fixed on the floorplan database before placement.

After placement the design holds 0.495 mm2 of standard cells, and the floorplan check passed every item::

    PASS outline: die 2750 x 2650 um, core 1895 x 1848 um, aspect 1.038 (limit 1.3)
    PASS utilization: 51.01% (cells 0.495 mm2 without 0 fill, memories 1.291 mm2, core 3.502 mm2, placed bar 50.2 to 51.2%)
    PASS TM2.bR: 206 TopMetal2 supply shapes, 0 pairs too close
    check_floorplan: all checks passed

The sign-off command's early check passed (lock, sdc, constrained, exceptions).

Clock tree and global route
---------------------------

The first tree balanced the clock gates but not the ring registers in scan mode: with ``test_mode`` held at scan,
the registers behind the link and arithmetic gates have no clock, their arrival is infinite, and the mean that the
move is judged against became infinite too. The mean now counts only registers that the clock reaches. On the
second tree, from the tree step's log at placement estimates (slow corner)::

    ungated registers: mean arrival 2.799 ns
    ring registers in scan: 120, 0.648 ns late, mux input moved to clknet_2_1_1_adc_clk_tap_out, now -0.055 ns
    clock buffers kept apart: 1621
    clock buffer pairs across a rail: 401
    clock buffer pairs across a rail: 204
    clock buffer pairs across a rail: 138

The pairs of clock buffers that share a rail fell from 401 to 138 in three rounds and were not driven to zero.
Each move east makes some new pairs, so the last count stands as measured, before the third round's moves.

Global route (eight threads) had no overflow, with Metal2 at 20.6% and TopMetal2 at 0.3% of their resources and
2,888 mm of wire. The flow's report after repair gave a worst setup slack of +0.44 ns and no negative TNS, so
detailed routing was started (route-13).

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (core 1,950 x 1,848 um)
     - place-4 (core 1,895 x 1,848 um)
   * - core area
     - 3.603 mm2
     - 3.502 mm2
   * - utilization at placement
     - 49.2%
     - 51.0%
   * - standard cells at placement
     - 0.482 mm2
     - 0.495 mm2
   * - ring registers in scan against the other adc_clk registers
     - not balanced (0.929 ns skew in signoff-3)
     - -0.055 ns at placement estimates
