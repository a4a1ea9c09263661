Runs
====

Each row is a run of the flow that decided something. Setup timing is at the slow corner (1.08 V, 125 C): from
the flow's own report with ideal clocks up to placement, and from the sign-off command's timing check, with
extracted parasitics and propagated clocks, where the row says so. Area is the standard-cell area without pads, fill or
macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place-1
     - 238ad8e
     - placement
     - 0.00
     - 0.00
     - -0.58
     - not run
     - not run
     - 476,000
     - :doc:`place-1`
   * - place-2
     - 3f9c955
     - floorplan (failed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`place-2`
   * - place-3
     - 3b6975b
     - placement
     - -1.29
     - -13.41
     - -0.47
     - not run
     - not run
     - 482,184
     - :doc:`place-3`
   * - cts-1
     - 1fa989b
     - clock tree
     - -1.48
     - -59.1
     - -0.23 (fast)
     - not run
     - not run
     - not measured
     - :doc:`cts-1`
   * - route-3
     - 1fa989b
     - global route
     - 0.00
     - 0.00
     - -0.15 (fast)
     - 0
     - not run
     - 1,844,757 (with macros)
     - :doc:`route-3`
   * - route-8
     - 1fa989b
     - GDS
     - -0.65 (sign-off)
     - not recorded
     - -0.04 (fast)
     - 0
     - 0 (router)
     - 1,845,552 (with macros)
     - :doc:`route-8`
   * - route-9
     - 0a2e65c
     - GDS
     - -0.62 (sign-off, func)
     - -1.76 (func)
     - -0.079 (fast, func)
     - 0
     - 0 (router)
     - 1,848,382 (with macros)
     - :doc:`route-9`
   * - signoff-1
     - 0a2e65c
     - whole sign-off on the route-8 layout
     - -0.52 (func)
     - not recorded
     - -0.29 (scan, fast)
     - 0
     - 4,128 deck markers (1,011 of them Pad.fR, not counted)
     - 1,845,552 (with macros)
     - :doc:`signoff-1`
   * - next-1
     - 274e0b0
     - GDS, sign-off without decks
     - -0.17 (sign-off, stream outputs)
     - -0.36 (func)
     - -0.20 (bist, slow)
     - 0
     - 0 (router)
     - 564,375
     - :doc:`next-1`
   * - route-10
     - 1efef04 (buffer move of 3ecfd9f)
     - GDS, timing round, drc
     - -0.0065 (sign-off, before the round)
     - -0.0065
     - -0.23 (scan, slow, before the round)
     - 0
     - 2 TM2.bR and density (deck)
     - 1,854,326 (with macros)
     - :doc:`route-10`
   * - route-11
     - c2fa2ca (fan-out buffers of 3ecfd9f)
     - GDS, timing round
     - +0.166 (sign-off, after the round)
     - 0.00
     - -0.035 (scan, fast, after the round)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`route-11`
   * - signoff-2
     - 3ecfd9f
     - whole sign-off on the route-12 layout
     - -0.035 (st_busy)
     - -0.035
     - +0.054
     - 0
     - 0 (deck)
     - 565,031
     - :doc:`route-12`
   * - signoff-3
     - 74dcb6b
     - whole sign-off, SIGNOFF PASS
     - +0.116 (sign-off, st_link_fault)
     - 0.00
     - +0.029 (fast)
     - 0
     - 0 (deck), LVS clean
     - 565,385
     - :doc:`signoff-3`
   * - place-4
     - 2c72271
     - placement and global route, core 1,895 x 1,848 um
     - +0.44 (flow, global route)
     - 0.00
     - not run
     - 0
     - not run
     - 495,000 (placement)
     - :doc:`place-4`
   * - route-13
     - e090d7f
     - detailed route
     - +0.077 (sign-off, before the round)
     - 0.00
     - -1.322 (link, slow, before the round)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`route-13`
   * - eco-13
     - b735c4a
     - timing round on sign-off's parasitics
     - +0.077 (round, before its changes)
     - 0.00
     - -1.322 (round, equal to sign-off's)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`eco-13`
   * - signoff-4
     - b735c4a
     - whole sign-off, failed on four pad stubs
     - met (81 of 81 slack items, figures not recorded)
     - 0.00
     - met
     - 0
     - 757 TM2.a and TM2.b markers, 1 short
     - not recorded
     - :doc:`signoff-4`
   * - signoff-5
     - 5265d7a
     - whole sign-off, SIGNOFF PASS
     - +0.597 (sign-off, st_bist_done)
     - 0.00
     - +0.016 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,604
     - :doc:`signoff-5`
   * - views-1
     - 9c84d0b
     - hand-off views written and read back
     - +0.805 (views, slow, nominal SPEF)
     - 0.00
     - +0.022 (views, fast)
     - not run
     - not run
     - not recorded
     - :doc:`views-1`
   * - release-1
     - 46fee6b
     - clean-clone rebuild and whole sign-off at the release bars, SIGNOFF PASS
     - +0.597 (sign-off, st_bist_done)
     - 0.00
     - +0.016 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,604
     - :doc:`release-1`
   * - eco-14
     - 6341d3b
     - timing round with hold repaired last
     - +0.506 (round, after its changes)
     - 0.00
     - +0.100 (round, fast, every mode)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`eco-14`
   * - signoff-6
     - 6341d3b
     - whole sign-off, SIGNOFF PASS, fill bound positive
     - +0.505 (sign-off, st_bist_done)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,604
     - :doc:`signoff-6`
   * - views-2
     - 8b72347
     - hand-off views on sign-off's parasitics of each corner
     - +0.505 (views, slow)
     - 0.00
     - +0.080 (views, fast)
     - not run
     - not run
     - not recorded
     - :doc:`views-2`
   * - release-2
     - a3d6691
     - clean-clone rebuild and whole sign-off at the release bars, SIGNOFF PASS
     - +0.505 (sign-off, st_bist_done)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,604
     - :doc:`release-2`
   * - clipped-1
     - 692ea9d
     - clipped-gate ECO on release 1.1's final database, 19 cells, no cell moved
     - +5.004 (ECO's own check, new paths)
     - 0.00
     - +0.175 (ECO's own check)
     - 0
     - 0 (router)
     - 566,947
     - :doc:`clipped-1`
   * - signoff-7
     - 8dd1038
     - whole sign-off of the ECO layout, SIGNOFF PASS, frozen design kept
     - +0.505 (sign-off, st_bist_done)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,947
     - :doc:`signoff-7`
   * - views-3
     - b50901f
     - hand-off views of the ECO layout on sign-off's parasitics of each corner
     - +0.505 (views, slow)
     - 0.00
     - +0.080 (views, fast)
     - not run
     - not run
     - not recorded
     - :doc:`views-3`
   * - release-3
     - e1f0a3e
     - clean-clone rebuild of release 1.1 and its ECO, whole sign-off at the release bars, SIGNOFF PASS
     - +0.505 (sign-off, st_bist_done)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,947
     - :doc:`release-3`
   * - decks-1
     - 4fd93cc
     - the kit's extra DRC rules on the release 1.2 GDS, one part not finished
     - not run
     - not run
     - not run
     - not run
     - 0 in every part that finished
     - not recorded
     - :doc:`decks-1`
   * - signoff-8
     - 6458422
     - release 1.1's configuration after the split, whole sign-off and own checks, SIGNOFF PASS, record 21 of 21
     - +0.505 (sign-off, st_bist_done)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,604
     - :doc:`signoff-8`
   * - band-1
     - c463bcd
     - the core reset release band on the layouts of releases 1.2 and 1.1, own check with its negative run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`band-1`
   * - decks-2
     - 6458422
     - the kit's extra DRC rules on the release 1.2 GDS, every part finished (3 h 24 min), drc PASS
     - not run
     - not run
     - not run
     - not run
     - 0 in every part, extra rules included
     - not recorded
     - :doc:`decks-2`
   * - signoff-9
     - 9b8a481
     - ECO configuration with the tightened bench, whole sign-off and own checks with the reset band, SIGNOFF PASS, record 21 of 21
     - +0.505 (sign-off, st_bist_done)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (deck), LVS clean
     - 566,947
     - :doc:`signoff-9`
   * - place-5
     - cd9f12a
     - release 2.0 with 49 spare groups, placement and global route, core 1,914 x 1,850 um
     - +0.29 (flow, global route)
     - 0.00
     - not run
     - 0
     - not run
     - 510,000 (placement)
     - :doc:`place-5`
   * - signoff-10
     - cd9f12a
     - release 2.0's first layout, whole sign-off, SIGNOFF FAIL on one slew and on the bench's beat 4 check in gate simulation
     - +0.312 (sign-off, st_bist_done)
     - 0.00
     - +0.079 (fast)
     - 0
     - 0 (deck), LVS clean
     - 585,310
     - :doc:`signoff-10`
   * - signoff-11
     - 9a0b224
     - release 2.0's second layout, whole sign-off in a clean clone at the release bars, SIGNOFF PASS, record 21 of 21; own checks failed on skew (0.688 ns) and four-state scan outputs
     - +0.312 (sign-off, st_bist_done)
     - 0.00
     - +0.079 (fast)
     - 0
     - 0 (deck), LVS clean
     - 585,336
     - :doc:`signoff-11`
   * - signoff-12
     - dc5024f
     - release 2.0's final layout, record renewed, every own check; fill-coupling bound failed (-0.113 ns)
     - +0.361 (sign-off, st_bist_done)
     - 0.00
     - +0.079 (fast)
     - 0
     - see release-4
     - 585,369
     - :doc:`signoff-12`
   * - views-4
     - f94ab4a
     - hand-off views of release 2.0 with a timing model for every mode and corner, read back with sign-off's slack
     - +0.361 (views, func slow)
     - not run
     - +0.079 (fast)
     - not run
     - not run
     - not recorded
     - :doc:`views-4`
   * - release-4
     - dc5024f
     - release 2.0 from a clean clone, whole sign-off at the release bars, SIGNOFF PASS, record 21 of 21; own checks pass but the fill-coupling bound
     - +0.361 (sign-off, st_bist_done)
     - 0.00
     - +0.079 (fast)
     - 0
     - 0 (deck), LVS clean
     - 585,369
     - :doc:`release-4`
   * - decks-3
     - 9c404a3
     - the kit's extra DRC rules on the GDS of signoff-11, every part but extra0 finished with no marker; extra0 unfinished after 4 h 15 min
     - not run
     - not run
     - not run
     - not run
     - 0 in every part that finished
     - not recorded
     - :doc:`decks-3`
   * - signoff-13
     - febbe65
     - the three repairs of release 2.1 laid out and signed off: gatesim failed in resets with seed 2, a done reply with data that the core reset had cleared
     - +0.525 (sign-off, config read multiplexer)
     - 0.00
     - +0.061 (fast)
     - 0
     - 0 (deck), LVS clean
     - 589,183
     - :doc:`signoff-13`
   * - signoff-14
     - f589ba4
     - the reply repair laid out and signed off: gatesim passed, one register net at 310.2 fF over the 300 fF limit, which the timing round had not found
     - +0.291 (sign-off, st_busy)
     - 0.00
     - +0.052 (fast, scan)
     - 0
     - 0 (deck), LVS clean
     - 591,001
     - :doc:`signoff-14`
   * - signoff-15
     - 8d498f6
     - registers upsized by the timing round, every check of the command passed but the old record; reset band 4.547 ns at slow, over 4 ns
     - +0.289 (sign-off, st_busy)
     - 0.00
     - +0.048 (fast, scan)
     - 0
     - 0 (deck), LVS clean
     - 591,255
     - :doc:`signoff-15`
   * - signoff-16
     - 50cfbfd
     - the ring side's synchronizer driven by a copy of the reset mux, reset band 1.576 to 2.271 ns at slow; one net over the antenna rule after the round's third repair
     - +0.258 (sign-off)
     - 0.00
     - +0.032 (fast)
     - 0
     - not recorded
     - 591,246
     - :doc:`signoff-16`
   * - decks-4
     - 8d498f6, 50cfbfd
     - the kit's extra DRC rules on the GDS of signoff-15 and signoff-16; every part that finished found no marker, extra0 stopped by the kernel for want of memory
     - not run
     - not run
     - not run
     - not run
     - 0 in every part that finished
     - not recorded
     - :doc:`decks-4`
   * - signoff-17
     - 5f6fa6c, 9804d22
     - release 2.1's final layout, SIGNOFF PASS in the working folder (31 passed, record renewed), every own check but the fill-coupling bound (-0.204 ns)
     - +0.258 (sign-off, st_busy)
     - 0.00
     - +0.035 (fast, scan)
     - 0
     - 0 (deck), LVS clean
     - 591,213
     - :doc:`signoff-17`
   * - views-5
     - 9804d22
     - hand-off views of release 2.1 with a timing model for every mode and corner, read back with sign-off's slack
     - +0.258 (views, func slow)
     - not run
     - +0.035 (fast, scan)
     - not run
     - not run
     - not recorded
     - :doc:`views-5`
   * - release-5
     - b0d8f41, 9804d22
     - release 2.1 from a clean clone, whole sign-off at the release bars, SIGNOFF PASS, record 21 of 21; own checks pass but the fill-coupling bound
     - +0.258 (sign-off, st_busy)
     - 0.00
     - +0.035 (fast, scan)
     - 0
     - 0 (deck), LVS clean
     - 591,213
     - :doc:`release-5`
   * - fill-1
     - 21d8dd0, 77e8572 (branch fill-attempt)
     - stronger drivers on nets over 150 fF in the timing round: fill-coupling bound positive (+0.413 ns setup, +0.024 ns least), two slew misses left; partial sign-off only
     - +0.699 (sign-off, partial)
     - 0.00
     - +0.046 (fast)
     - 0
     - not run
     - not recorded
     - :doc:`fill-1`
   * - signoff-18
     - a538a1c (round of 51938fd and its new step)
     - release 2.2's first layout: SIGNOFF FAIL only on the record after the new layout, fill-coupling bound positive (+0.042 ns least); spare-cell check failed on two unlocked spare flops and a diode on a scan net
     - +0.751 (sign-off, st_link_fault)
     - 0.00
     - +0.047 (fast)
     - 0
     - 0 (deck), LVS clean
     - 595,274
     - :doc:`signoff-18`
   * - signoff-19
     - a538a1c, dff4149
     - release 2.2's final layout, SIGNOFF PASS in the working folder (30 passed, record renewed), every own check passes
     - +0.751 (sign-off, st_link_fault)
     - 0.00
     - +0.047 (fast)
     - 0
     - 0 (deck), LVS clean
     - 595,274
     - :doc:`signoff-19`
   * - views-6
     - a538a1c
     - hand-off views of release 2.2 with a timing model for every mode and corner, read back with sign-off's slack
     - +0.751 (views, func slow)
     - not run
     - +0.047 (fast)
     - not run
     - not run
     - not recorded
     - :doc:`views-6`
   * - decks-5
     - a538a1c
     - the kit's extra DRC rules on release 2.2's final GDS (the same shapes as signoff-19's): 863 rules, no marker, 2 h 22 min
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - :doc:`decks-5`
   * - release-6
     - dff4149
     - release 2.2 from a clean clone, whole sign-off at the release bars, SIGNOFF PASS, record 21 of 21, every own check passes
     - +0.751 (sign-off, st_link_fault)
     - 0.00
     - +0.047 (fast)
     - 0
     - 0 (deck), LVS clean
     - 595,274
     - :doc:`release-6`
   * - checks-1
     - 11063e6, 993fb39
     - release 2.2's flow and the first repaired build, each to the final GDS; the own pad ring DRC and strict antenna checks on both
     - not read
     - not read
     - not read
     - 0
     - release 2.2's flow: TV2.a 364, TV2.b 336 in the pads, one memory input at 232.7; repaired: pads clean, two logic nets at 200.7 and 200.9
     - not read
     - :doc:`checks-1`
   * - signoff-20
     - e824b67
     - layout with the memory diodes; sign-off stopped after two failed items
     - not read
     - not read
     - -0.011 (scan, fast)
     - 0
     - not run; pad ring clean, strict antenna clean
     - 607,000 (floorplan check)
     - :doc:`signoff-20`
   * - signoff-21
     - 36ab749
     - timing round with clock moves; whole sign-off, SIGNOFF FAIL (slack, electrical)
     - +0.912 (sign-off)
     - 0.00
     - -0.023 (scan, fast)
     - 0
     - 0 (deck), LVS clean, pad ring clean
     - 610,220
     - :doc:`signoff-21`
   * - signoff-22
     - deca80e
     - timing round with scan_en timed in scan mode; whole sign-off, SIGNOFF FAIL (electrical, one memory input at 0.5961 ns)
     - +0.886 (sign-off)
     - 0.00
     - +0.027 (fast)
     - 0
     - 0 (deck), LVS clean, pad ring clean
     - 606,990
     - :doc:`signoff-22`
   * - signoff-23
     - 6f65a0c
     - timing round with memory inputs upsized from 0.55 ns; whole sign-off, SIGNOFF FAIL (electrical, two logic pins at 2.534 ns)
     - not read
     - 0.00
     - not read
     - 0
     - 0 (deck), LVS clean
     - 607,000 (floorplan check)
     - :doc:`signoff-23`
   * - signoff-24
     - 83fb433
     - timing round judging its own extracted routes; sign-off's parasitics, electrical, slack and clocks only, SIGNOFF FAIL (electrical, one net at 2.534 ns)
     - +0.798 (sign-off)
     - 0.00
     - +0.023 (fast)
     - 0
     - not run; pad ring clean
     - 607,000 (floorplan check)
     - :doc:`signoff-24`
   * - signoff-25
     - 09323f2
     - timing round splitting the net of run signoff-24; whole sign-off, SIGNOFF FAIL (routing and drc: minimum-area patches lost to the round's extraction; the stale pending row), strict antenna 200.3 at one gate
     - +0.798 (sign-off)
     - 0.00
     - +0.023 (fast)
     - 0
     - 9,478 routing markers, M2.a 2, M2.b 3; LVS clean
     - 607,000 (floorplan check)
     - :doc:`signoff-25`
   * - signoff-26
     - bebc5ec
     - release 2.3's final layout, timing round repairing antennas to 180 with its extraction in a session of its own; whole sign-off, SIGNOFF PASS
     - +0.924 (sign-off, out_data[6])
     - 0.00
     - +0.023 (fast)
     - 0
     - 0 (deck), LVS clean
     - 607,231
     - :doc:`signoff-26`
   * - signoff-27
     - 9aa8331
     - the same command on signoff-26's layout, rebuilt from the committed files (same DEF and netlist), for its reports; SIGNOFF PASS, every own check passes
     - +0.924 (sign-off, out_data[6])
     - 0.00
     - +0.023 (fast)
     - 0
     - 0 (deck), LVS clean
     - 607,231
     - :doc:`signoff-26`
   * - release-7
     - 9aa8331
     - release 2.3 from a clean clone, whole sign-off at the release bars, SIGNOFF PASS, record 21 of 21, every own check passes
     - +0.924 (sign-off, out_data[6])
     - 0.00
     - +0.023 (fast)
     - 0
     - 0 (deck), LVS clean
     - 607,231
     - :doc:`release-7`
