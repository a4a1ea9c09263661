signoff-25: the layout of commit 09323f2, a split net, two faults of the timing round
======================================================================================

Commit 09323f2's timing round ran on the routed database of runs signoff-20 to signoff-24, whose flow inputs up to
routing are unchanged. Its limit rounds on its own extracted routes split the one net whose driver has no
stronger size::

    eco: eco_split_9011692 sg13g2_buf_4 splits _07253_ for _28236_/Y
    eco: eco_split_9011692 sg13g2_buf_4 -> sg13g2_buf_8 for _28237_/A
    eco: _31226_ sg13g2_a21oi_1 -> sg13g2_a21oi_2 for u_core.u_capture_ram_2.u_macro/A_MEN
    eco: limit round 1 on the extracted routes: 26 pins near a slew limit, 3 drivers changed
    eco: limit round 2 on the extracted routes: 23 pins near a slew limit, 0 drivers changed

The router took the buffer under the name that ``insert_buffer`` gave it. Routed utilization was 53.37%, and
``make check-floorplan-final`` passed. A clean clone of the same commit, built from synthesis with an empty build
folder and an empty ``HOME``, gave the same final DEF and netlist (checksums ``921d5476...`` and ``f7622373...``).

The whole sign-off ran in the working folder::

    signoff run signoff/anafi_lar.toml --record

    PASS  parasitics   3 of 3 items passed, 579 s
    FAIL  electrical   37 of 38 items passed, 762 s
            fail pending/slew/*: nothing fails under the pending row anafi_lar:electrical:slew/*: remove the row
    PASS  slack        81 of 81 items passed, 799 s
    FAIL  routing      4 of 8 items passed, 974 s
            fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: net9692 at 1364.638 1964.528 um, ...
            fail rules/Min_Area/Metal2: 8293 in .../routing/violations.txt: _00002_ at 998.880 1838.760 um, ...
            fail rules/Min_Area/Metal3: 847 ...
            fail rules/Min_Area/Metal4: 336 ...
    PASS  ir           2 of 2 items passed, 1168 s
    FAIL  drc          3 of 5 items passed, 1758 s
            fail rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (2245.27, 1330.57) in anafi_lar, ...
            fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1364.74, 1964.53) in anafi_lar, ...
    PASS  lvs          26 of 26 items passed, 2087 s
    figures: ... setup_slack_ns=0.79758 hold_slack_ns=0.02332 ... power_mw=90.031
    SIGNOFF FAIL anafi_lar (not signed off): 27 passed; failed: routing, drc, electrical; not applicable: frozen, rebuilt, levels, record

Every slew and capacitance item passed: the only electrical failure is the pending row of run signoff-24, which
nothing fails under any more. The figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept.

The routing markers lie on nets that the round never touched. Net ``_00002_`` has its minimum-area patch
``RECT ( -100 0 100 570 )`` on Metal2 in the routed database of the route stage and none in the round's
database: ``extract_parasitics``, which the round has run in its own session since commit 129e754, rewrites the
wires that it reads and drops the router's patches. No whole sign-off had run on a layout of the round with the
extraction before this one (run signoff-24 ran four checks only). The drc check's M2.a and M2.b markers were not
traced to a net; one of them lies on the spacing marker of ``net9692``.

``make strict-antenna`` failed on the GDS (1,546 s): one net, ``u_core.shot_target[9]``, at the input B of
``_38349_`` (``sg13g2_nand2b_1``, placed at 1,452.00, 771.12 um), reads 200.3 from Metal4 up against 200; the 8
markers are that one gate at two points on each of Metal4, Metal5, TopMetal1 and TopMetal2. check_antennas reads
the same pin at 199.86 on Metal4. The round's last antenna round, with ``-diode_only`` and ``-ratio_margin 30``,
had added no diode: repair_antennas repairs only the nets that check_antennas finds over the limit, and its margin
sizes the repair, not the choice of nets. A probe on this database with the cumulative limit set to 180 in a fresh
session found 23 nets over it, and 61 over 150.

``make pad-drc`` did not run on this layout. Commit bebc5ec answers both faults: the round extracts a copy of its
database in a session of its own, and it repairs antennas against 180 in place of 200.
