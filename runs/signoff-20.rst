signoff-20: the first sign-off of the layout with the memory diodes, stopped after two failed items
=================================================================================================

The tree of commit e824b67 (the VDD stubs without cuts, the memory diodes, the core 1,925 um wide with eight by
eight spare groups, the antenna loop with margin) was built from synthesis with ``make layout``, eight threads.
Its routed utilization was 53.37% (cells 0.607 mm2, 1,176 spare cells), and ``make check-floorplan-final``
passed. The global route stage added 1,558 diodes at memory inputs and 384 at gates on memory outputs, and the
timing round 78 at memory inputs behind its hold buffers. The round's antenna loop ended after two rounds::

    eco: antenna round 1: 85 violations, 135 diodes added
    eco: antenna round 2: 3 violations, 4 diodes added
    eco: antenna repair settled after 2 rounds: no violation, and a round within the margin added no diode

``make pad-drc`` passed on its GDS (863 rules, the 12 ``metal1_pin_Offgrid`` markers of the kit's clamp cells
and the clip's edges not counted), and ``make pad-drc-fails`` failed on the planted cut as it must. ``make
strict-antenna`` passed::

    strict_antenna: 31 rules in the report; limits Ant.b 200.0 (metal), Ant.d 20.0 (vias), as the kit's rules give them
    strict_antenna: PASS no marker

``signoff run signoff/anafi_lar.toml --record`` was stopped after its timing and clock checks, since two items
had failed::

    FAIL  slack        80 of 81 items passed, 396 s
            fail hold/scan/fast_1p32V_m40C: -0.011002 ns (at least 0), scan_en to u_core.u_capture_ram_0.read_register[21]$_DFF_P_/SCE; 3 of 14933 endpoints miss, by 0.02633 ns in all
    FAIL  clocks       25 of 29 items passed, 514 s
            fail slew/func/typ_1p20V_25C: 156.81 ps (at most 150), u_core.u_history_ram_1.read_register[42]$_DFF_P_/CLK; 1 of 4448 pins over

No record was written. The other checks up to then passed: lock, design, size, structure, equiv, placement,
antenna, bench, parasitics, grid, electrical, crossings, corners, exceptions, sdc and constrained.

Diagnosis
---------

- Clock slew. ``read_register[42]`` of ``u_history_ram_1`` hangs on ``clknet_7_87__leaf_adc_clk_tap_out``, a net
  of the tree's seventh level that also drives four leaf buffers between x = 1,628 and 2,336 um. With sign-off's
  parasitics its clock pin sees 0.192 ns at slow and 0.157 ns at typical; the next worst register clock pin is at
  0.156 ns at slow and 0.120 ns at typical. The flow loads slow and fast only, so nothing in it judged the typical
  corner's 0.15 ns.
- Hold. The path runs from ``scan_en`` through ``hold10882`` (a delay cell of the global route stage) and three
  buffers of the enable's fan-out tree, one of which (``fanout10619``) the timing round had upsized. The round
  put scan mode's worst hold at fast at +0.102 ns, but its session reads the functional constraints, which give
  ``scan_en`` no input delay, and its scan mode only freed ``scan_en`` from its case analysis: no path from
  ``scan_en`` was timed there, so none was repaired. The scan constraints give it the scan inputs' budget. With
  sign-off's parasitics and the scan constraints, 73 endpoints of ``scan_en`` had less than 0.15 ns of hold
  slack at fast, and 94 endpoints in all.

Fix
---

Commit 36ab749 moved each register whose clock pin is over 0.16 ns at slow, on a net that also drives a clock
buffer, to the output net of the nearest such buffer, and raised the round's hold margin to 0.15 ns on the
reading that the round's wire estimates were 0.113 ns off. That reading was wrong, and run signoff-21 showed
both faults of that commit. Commit deca80e times ``scan_en`` in the round's scan mode with the scan inputs'
budget, moves a register only to a buffer with fewer than 8 loads, and takes the margin back to 0.1 ns.
