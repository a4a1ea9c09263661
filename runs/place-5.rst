place-5: release 2.0 placed with its spare cells
================================================

Release 2.0's RTL (release 1.2's function with the clipped gate flag in the RTL) was synthesized and placed with
the spare cells of the specification, section Spare cells. Three placements decided the plan's final form.

The first one stopped in placement repair. Every spare, the flops included, was dont_touch, and the resizer could
not buffer a filter's running sum net, one of whose loads was a spare flop's scan input::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_2_1_flop_1/SCD' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_filter_bank.g_filter\[4\].u_filter.running_sum\[3\]

The spare flops are now locked in place but not dont_touch (review finding S1). The second placement passed, but
the review found that a spare flop ended chain 2 and that the spares would take routed utilization to about
53.51% against the bar of 53.5% (S2, S5). Each group's flops are now stitched as one unit and moved off a chain's
end, and the core grew from 1,895 to 1,914 um wide into the west gap. The TopMetal1 straps' offset is now computed
from the snapped core edge, so that they keep their places on the die against the memories' edges.

On the third placement (the core of 1,914 x 1,850 um) the stitching and the floorplan check gave::

    spare groups: 49 (8 x 8 pattern at 240 um, 16 cells of it under macros)
    spare flop pairs: 49
    spare pairs moved off a chain end: 2
    spare gates and ties kept: 1078
    PASS utilization: 50.94% (cells 0.510 mm2 without 0 fill, memories 1.291 mm2, core 3.537 mm2, placed bar 50.0 to 52.0%)
    utilization without the spares: 50.49% (1176 spare cells, 0.0158 mm2)
    check_floorplan: all checks passed

The floorplan hook now draws no stub for a pad beyond its ring rail's end, where the timing round used to remove
four such stubs after routing (runs signoff-4 to signoff-7). With the wider core the VDD rails reach the first
pads of the north and south edges, so two stubs (VSS of ``u_pad_adc_clk`` and ``u_pad_ring_clk``) are skipped
and 86 drawn::

    pad stub skipped: u_pad_adc_clk VSS
    pad stub skipped: u_pad_ring_clk VSS
    pad stubs on the north and south edges: 86, TopVia2 cuts left out beside pdngen's: 600

The spare-cell check passed every item on this placement (the worst register 238.8 um from a full group), and
the sign-off command's early check passed.

Clock tree and global route
---------------------------

The clock buffers that share a Metal1 rail across two rows are now parted in rounds that move a buffer east or
west to a place clear of buffers above and below, and then by swapping a remaining buffer with a logic cell of
its width within 50 um, the count taken after the last legalization::

    clock buffers kept apart: 1705
    clock buffer pairs across a rail: 423
    clock buffer pairs across a rail after round 1: 97
    clock buffer pairs across a rail after round 2: 59
    clock buffer pairs across a rail after round 3: 46
    clock buffers swapped with logic cells: 15, pairs across a rail left: 31

Release 1.1's tree was left with 138 pairs, counted before its last round's moves. The 31 left are mostly pairs
of 16-drive buffers, for which few logic cells of the same width lie near.

Global route had no overflow (Metal2 at 20.7% and TopMetal2 at 0.4% of their resources, 2,939 mm of wire), and
the flow's report gave a worst setup slack of +0.29 ns and no negative TNS, so detailed routing went on in the
same run (release 2.0's layout, run signoff-10).

.. list-table::
   :header-rows: 1

   * - figure
     - place-4 (release 1.1)
     - place-5 (release 2.0)
   * - core
     - 1,895 x 1,850 um, 3.502 mm2
     - 1,914 x 1,850 um, 3.537 mm2
   * - utilization at placement
     - 51.0%
     - 50.94% (50.49% without the spares)
   * - scan flops
     - 4,538
     - 4,639, of which 98 spares
   * - clock buffer pairs across a rail
     - 138
     - 31
   * - global route overflow
     - 0
     - 0
