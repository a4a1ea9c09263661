checks-1: the pad ring DRC and the strict antenna check on release 2.2's flow and on the first repaired build
=============================================================================================================

Release 2.2's flow
------------------

Commit 11063e6, whose flow files are release 2.2's, was built from synthesis in a work tree of its own with
``make layout``, eight threads, beside the first repaired build below. Its final DEF and netlist are not those
of release 2.2's record (checksums ``ffa0e81e...`` and ``7313de38...``, against ``ac12a80f...`` and
``81b5448d...`` in run release-6); the difference was not traced. ``scripts/pad_drc.py`` and
``scripts/strict_antenna.py`` then ran on its final GDS, each on four processes.

The first run of ``pad_drc.py`` passed over the extra rules without a word: KLayout crashed (exit 11) as it freed
the extra rules' deck at its end, and the kit's runner only logged it and merged the other reports (591 rules).
The script now runs the runner again after a crash, fails on a second one, and fails on a report without a rule
of each rule set. Run again, with all 863 rules::

    pad_drc: 275 I/O cells (181 I/O fillers, 4 corners, 90 pads); area judged 1.510 mm2, clip 1.687 mm2 in 8 boxes
    pad_drc: 863 rules in the report
    pad_drc: not counted, from the kit's own I/O cells alone: metal1_pin_Offgrid 12
    pad_drc: not counted, on the clip's own edges: M1Fil.a1 8, M2Fil.a1 8, M3.d 2, TV1.d 1, TV2.a 2, TV2.c 21, TV2.d 21
    pad_drc: TV2.a: 364 markers inside the pad ring at (1807.880, 290.900); (1807.880, 288.920); (1805.900, 288.920) um, and more
    pad_drc: TV2.b: 336 markers inside the pad ring at (1798.960, 282.980); (1800.940, 282.980); (1806.880, 282.980) um, and more
    pad_drc: FAIL markers: TV2.a, TV2.b

The markers lie in the four VDD pads of the north and south edges (``u_pad_vdd_south``, ``u_pad_vdd_south_2``,
``u_pad_vdd_north``, ``u_pad_vdd_north_2``), where the floorplan hook's 7 x 9 array of TopVia2 cuts for the VDD
stub overlapped the pad's own cuts over its vdd rail. Set against the pads' own cuts in the floorplan database,
the stubs' cuts made 196 merged cut shapes other than 0.9 x 0.9 um and 336 pairs under 1.06 um. The 12 markers
of ``metal1_pin_Offgrid`` come from the kit's clamp cells, whose Metal1 pin shapes lie off the 5 nm grid in the
kit's own GDS; the markers on the clip's edges are where the clip splits a via or a wire.

``strict_antenna.py`` took 1,173 s::

    strict_antenna: 31 rules in the report; limits Ant.b 200.0 (metal), Ant.d 20.0 (vias), as the kit's rules give them
    strict_antenna: Ant.b_Metal4 at (1629.420, 1949.883) um, ratio 232.7, inside RM_IHPSG13_1P_1024x32_c2_bm_bist placed at (1416.00, 1908.90)
    ...
    strict_antenna: FAIL 8 markers: Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2

The memory at (1416.00, 1908.90) is ``u_core.u_window_ram_0.u_macro``, and the gate is the one behind its pin
``A_ADDR[4]`` (net ``net11438``), whose pin lies at x = 1,630.72 um. Its two gate shapes reach a ratio of 232.7
from Metal4 up (Metal2 79.8, Metal3 114.0, Metal4 38.0, no diode joined).

The first repaired build
------------------------

The tree of commit 993fb39 (the VDD stubs without cuts, the memory diodes, the core 1,925 um wide) was built from
synthesis with ``make layout``. The global route stage added 1,557 diodes at memory inputs and 384 at gates on
memory outputs, and the timing round 92 more at memory inputs behind its hold buffers. Its routed utilization
was 53.44%, with 55 spare groups: with the pitch rounded up, the wider core gave the spare pattern a ninth
column, 990 logic cells and 4.1% of the logic, over the plan's 4%. Commit 0b74b06 rounds the pattern to the
nearest, eight by eight points.

``pad_drc.py`` passed::

    pad_drc: 863 rules in the report
    pad_drc: not counted, from the kit's own I/O cells alone: metal1_pin_Offgrid 12
    pad_drc: not counted, on the clip's own edges: M1Fil.a1 8, M2Fil.a1 8, M3.d 3, TV1.d 1, TV2.a 2, TV2.c 21, TV2.d 21
    pad_drc: PASS no marker inside the pad ring

and with ``--plant``, which copies the innermost cut of a core supply pad 0.45 um aside, failed as it must::

    pad_drc: planted a TopVia2 cut at (2096.000, 2354.550) um on sg13g2_IOPadVdd
    pad_drc: TV2.a: 1 markers inside the pad ring at (2096.225, 2355.000) um
    pad_drc: TV2.b: 1 markers inside the pad ring at (2097.225, 2355.000) um
    pad_drc: FAIL markers: TV2.a, TV2.b

``strict_antenna.py`` (1,574 s) found no marker at the memories, and two logic gates just over the limit::

    strict_antenna: Ant.b_Metal3 at (1306.740, 1059.520) um, ratio 200.7, inside sg13g2_and2_1 placed at (1305.60, 1058.40)
    strict_antenna: Ant.b_Metal4 at (1244.395, 2038.640) um, ratio 200.9, inside sg13g2_mux2_1 placed at (1242.24, 2041.20)
    strict_antenna: FAIL 18 markers: Ant.b_Metal3 2, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4

The first is input B of ``_22473_`` (net ``_20368_``), which ``check_antennas -net _20368_ -verbose`` on the same
database read at a cumulative ratio of 199.77 on Metal3, against 200. The timing round's antenna loop had
stopped once the plain check found nothing after its last detailed route, so nets could be left just under the
limit as OpenROAD measures it. Commit e824b67 makes the loop give diodes to every net within 30% of the limit,
and end only when such a round adds none.
