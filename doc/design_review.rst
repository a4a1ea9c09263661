Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through
it. Each finding below is a case that failed on the plan as it then stood. The plan was changed as the fix column
says, and the last column names the test or run that shows the fix. A later review of the plan added C1 to C4,
and a review of the floorplan at the planned outline (the core sized for 53%) added C5 to C8, on the floorplan
database built from the changed settings. A review of the clipped-gate change and its ECO plan for release 1.2
added E1 to E9, on the interface text, the RTL patch and a trial run of the ECO script. After release 1.2, a
reading of its RTL and bench against the interface, with one directed simulation at one clock phase, added I1 to
I6; the fixes are text and bench changes, and the chip did not change. For release 2.0, a review of the spare
cell plan (specification, section Spare cells) with the requirements, the interface and release 1.2's ECO record
added S1 to S9. It worked fixes of release 1.2's size at the filter bank, the readout header and the register
ring, a fix on ``ring_clk`` and a fix that must keep full scan, on the plan, the flow's hooks and a placed trial
database. Its delay figures came from OpenSTA on short paths of spare cells at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The background was removed only inside the gate. With a background of 40 codes the 16-wide filter reads
       640 outside the gate, the servo settles near 682, and echoes below about 43 codes per sample are missed.
       The 64-wide filter still holds 63 unsubtracted samples when the gate opens and fires a false leading edge
       on every shot.
     - serious
     - The held mean is removed from every sample. The pre-gate window ends 16 words before the gate, and the new
       mean takes over there.
     - bench run test=sunlit, servo thresholds and detections checked against the model
   * - R2
     - A throughput figure taken over gate cycles is 400 MS/s by construction, while a steady run of shots is
       limited by readout at about 9 x 1,024 cycles per shot.
     - serious
     - ``sample_rate_msps`` counts every checked sample of the run, inside and outside the gates, and
       ``shot_period_min_cycles`` reports the readout limit.
     - bench run test=workload, goal sample rate at least 400 MS/s over the span from the first shot to the last
       compared word
   * - R3
     - The power virus cannot write the capture memory in every cycle, since readout takes eight times as long as
       a gate. Over 50,000 cycles the capture block would be active in about 10% of cycles and the IR map would
       understate it by about 16 mW.
     - serious
     - The power window is one full gate with a capture write in every cycle, named by the bench's FIGURE lines
       and read by the power and IR settings.
     - bench run test=power_virus on the final netlist, window from ``pv_window_start_ns`` to ``pv_window_end_ns``
   * - R4
     - ADC input hold sized at the fast corner. At slow, insertion is about 3.2 ns against a fixed 1.0 ns minimum
       input delay, and delay cells sized at fast give only 0.9 ns, so all 32 bits miss hold at slow by about
       1.2 ns. ``ring_din`` and ``ring_frame`` miss by about 1.0 ns the same way.
     - serious
     - Input hold is repaired at the slow corner, with about 2.3 to 2.5 ns of delay on each ADC bit and the same
       treatment on the ring inputs.
     - sign-off timing, hold at slow and fast in func, link and bist
   * - R5
     - The request toggle falls out of step when one domain is reset alone. After a core reset the ring's request
       stays high and the core repeats an old write. In other orders a command is reported done without running,
       or the core executes a cleared, all-zero command after a ring reset.
     - serious
     - Each reset is synchronized into the other domain and clears both ends of the handshake and the held
       command. A cleared command is answered as refused and never executed later.
     - bench run test=resets, each reset alone in each cycle of a handshake and the first access after each reset,
       and ``make handshake-sim``, each reset swept across the handshake with one clear delayed at a time or with
       the core reset late at the ring side
   * - R6
     - ``scan_en`` was declared static, changing only with ``rst_n`` low. A pattern shifted in is cleared when
       ``rst_n`` falls to change ``scan_en`` for capture, so no pattern beyond a chain flush can be applied.
     - serious
     - Only ``test_mode`` is static. ``scan_en`` changes with the clock stopped and the resets high. The flow's
       constraints leave ``scan_en`` free.
     - scan shift simulation with shift, capture and unload through every chain on the final netlist
   * - R7
     - Leaving scan reset only the core. The ring registers moved from ``adc_clk`` to ``ring_clk`` while live,
       could take a runt edge, and a shifted-in request toggle made the core execute a shifted-in command.
     - serious
     - ``test_mode`` changes only with both resets low, and ``ring_rst_n`` stays low for two ``ring_clk`` cycles
       after the change.
     - bench run test=modes, and the scan shift simulation's exit to functional mode on the final netlist
   * - R8
     - Scan paths between ring and core registers. In scan the ring registers take ``adc_clk`` through the clock
       mux on a branch that is not balanced against the core's, several hundred picoseconds apart at fast, against
       a scan path of about 0.15 ns.
     - serious
     - The ring registers sit together at one end of one chain, behind a lockup latch. Shift hold is repaired
       with ``scan_en`` free.
     - sign-off timing, hold in scan at slow and fast, and the scan shift simulation
   * - R9
     - A window entry spans two macros and was written by two ring commands. A fallback between them read a new
       start with the old width and slope.
     - minor
     - A staging register holds the first word, and the second command writes both macros in one cycle.
     - bench run test=tracker, an entry rewritten while the tracker falls back to it
   * - R10
     - The core supply pairs were listed after the bus groups, so the west, south and east pairs sat 410, 340 and
       650 um off the middle of their edges.
     - serious
     - Each middle pair is centred within 10 um, the bus groups are split around it, and the pads are placed by
       coordinate. Three ADC bits moved from the south edge to the west.
     - floorplan check in CI (pad sides, order and middle-pair position)
   * - R11
     - A north strip of macros over the capture block was wider than the logic west of it, so a window or history
       macro with 140 nets faced a 40 um channel with about 130 usable tracks.
     - serious
     - The east column was restacked with 120 um channels wherever pins face, with history 0 alone in the north
       strip and a core about 1,850 um high.
     - global route with no overflow at the first placement, congestion map kept in the run record
   * - R12
     - The stream outputs miss hold against their own forwarded clock, by about 0.8 ns at slow and 0.6 ns at fast
       with 10 pF pads, and the macros leave no room for the output registers next to the pads.
     - serious
     - Five delay cells and a driver follow each output register (about 2.9 ns at slow). The output registers and
       ``clock_forward`` sit together on adjacent clock leaves in the capture channel's east mouth, and each
       register's other loads hang on a buffer of their own.
     - sign-off timing, output hold and setup at slow and fast in func
   * - C1
     - A whole-number background mean offsets the 64-wide sum. With 1 LSB of ADC noise, a background of 20.6 held
       as 21 centres the output 26 codes low, and the servo settles 4 sigma above that. When the next background
       of 20.4 is held as 20, the output centres 26 codes high, about 99% of the gate's samples cross, and a false
       leading edge steers the tracker. The servo steps only once per shot.
     - serious
     - The mean keeps six fraction bits through the subtraction, the delay line and the running sums. Only the
       filter outputs are rounded to whole codes.
     - bench runs test=sunlit and test=workload, against a model with the same fraction bits
   * - C2
     - Link check had no way to find its place in the ADC's 33-word sequence. A checker that expects the all-zero
       word first flags healthy lines when reset ends mid-sequence, and one that waits for the all-zero word never
       starts when a line is stuck at 1.
     - serious
     - The ADC repeats the sequence from any phase. Each block of 33 consecutive words is judged by how often each
       line is high and which adjacent lines are high together, with lines that are always high left out of the
       bridge test.
     - bench run test=link, patterns started at a random phase
   * - C3
     - An asynchronous assertion of ``rst_n`` just before the edge at which a window-table write is taken clears
       the address and enable registers at slightly different times. The macro can take the write at another
       address, and the refused command is repeated by the host at the right one, so the wrong entry is never
       repaired.
     - serious
     - Outside scan the core reset is asserted synchronously. A synchronized copy of ``rst_n`` first forces every
       macro enable low, and the core registers are cleared one cycle later.
     - bench run test=resets (reset in each cycle of a window write), and the structure of the reset path in the
       netlist
   * - C4
     - Scan capture between ring and core registers was not timed for hold. The lockup latch covers only the shift
       path, and with ``scan_en`` held at 1 in the scan constraints, a capture edge on an unbalanced branch can
       let a ring register's new value reach a core register.
     - serious
     - ``scan_en`` is left free in the scan-mode constraints, so capture is timed as well as shift, and the
       timing round on the routed database repairs hold on the paths between ring and core registers in that mode.
     - sign-off timing, hold in scan at slow and fast
   * - C5
     - The second set of TopMetal2 straps, at an offset of 70 um, fell exactly on the first set's straps of the
       other supply (VSS at 470.68 + 100k um over VDD at 470.68 + 100k um). pdngen dropped all of them, so the
       floorplan still held 170 TopMetal2 supply shapes and each supply's pitch stayed 100 um.
     - serious
     - The second set has an offset of 45 um, 15 um clear of its neighbours on both sides, and the floorplan now
       holds 206 TopMetal2 supply shapes with no TM2.bR pair.
     - floorplan check (TM2.bR) on the place-4 database, and the IR drop at the signoff-3 hot spots before and after
       in signoff-5
   * - C6
     - Placement padding parts clock buffers only within a row. ``clkbuf_leaf_132`` and ``clkload40`` of run
       signoff-3 sat in neighbouring rows at x = 985.68 um, both on the rail at y = 1,107.54 um, and the padding
       would not have parted them.
     - moderate
     - After the tree's legalization, the upper buffer of each pair that overlaps across a shared rail moves east
       and is legalized again, up to three rounds, and the flow log gives the pairs left.
     - clock tree stage of place-4 (401 pairs across a rail, 138 left after three rounds), and the IR drop at the
       signoff-3 hot spots before and after in signoff-5
   * - C7
     - The utilization target had no check that could fail. The floorplan check accepted 48 to 60% at placement,
       while 53% is asked of the routed design, and the pending row still gave the die width as the reason.
     - moderate
     - The floorplan check holds the routed database to 53% within 0.5 points (547,100 to 582,100 um2 of cells in
       the new core), and the pending row goes once that passes.
     - floorplan check on the final database in ``make signoff``, and its negative run with a core of the wrong size
   * - C8
     - With the core edge snapped to 455.04 um, an offset of 55 um moved the TopMetal1 straps 0.28 um west of the
       lattice that the memories' edges had been cleared against, leaving 2.24 um to the west edge of history 1
       and 2, less than before.
     - minor
     - The offset is 55.28 um, which puts the straps back on the earlier lattice (2.52 um to that edge, 2.96 um to
       the west edges of window 0 and captures 0 and 2).
     - floorplan database (strap positions read back), and DRC in sign-off
   * - E1
     - The plan had no bench or model change. The model still expected 0 in beat 4 bit 14 and STATUS bit 6, and the
       power virus's stimulus holds 68 words with a code of 255 in 4,096, so about 17 in a gate of 1,024 words.
       Beat 4 and the last STATUS read would fail on the patched RTL, and mutants of the new logic would survive.
     - serious
     - The bench patch in eco/ gives the model the flag, compares STATUS bit 6 and beat 4 bit 14 with it, and adds
       the bench run test=saturation. ``make bench`` and CI run the ECO configuration's bench, coverage and mutants.
     - bench, coverage and mutants of the ECO configuration (run signoff-7)
   * - E2
     - ``make signoff`` built and judged release 1.1 only, and the project's own checks read its database.
     - serious
     - ``make signoff`` checks the rebuilt release 1.1 against its checksums, applies the ECO, runs the ECO
       configuration and runs every own check on the ECO layout. ``make signoff-1.1`` judges release 1.1.
     - run release-3 (``make signoff`` from a clean clone)
   * - E3
     - The trial stitched ``gate_clipped`` (ungated adc_clk tree) between ``measured[11]`` and ``measured[17]``, both
       behind the range tracker's clock gate, so chain 0 changed clock branch twice without a lockup latch.
     - moderate
     - A new flop goes only between two flops on the ungated adc_clk tree, and never next to a synchronizer stage.
     - scan shift simulation and its negative run on the ECO layout, hold in scan mode at both corners (signoff-7)
   * - E4
     - The ECO's own timing gate covered only the new endpoints, on placement parasitics, while the release
       endpoints on the joined nets and on the two clock leaves change too, and hold at fast had +0.080 ns.
     - moderate
     - The ECO also times every release endpoint on the joined nets and on the two leaves, and sign-off times every
       endpoint with its own extraction in all four modes at both corners.
     - ECO log (91 endpoints) and timing in signoff-7, clock report on the ECO layout
   * - E5
     - The plan named the NOR4 input that takes the STATUS term inconsistently (``_06119_`` on B against input D).
     - minor
     - The ECO log prints the pin and its net (``_26444_/D``, net ``_06131_``).
     - equivalence checks of the ECO configuration (signoff-7)
   * - E6
     - Leaf 400 would have reached 8 sinks, the fanout limit.
     - minor
     - A new flop takes only a leaf with 6 sinks or fewer. Both take leaf 382 (5 to 7 sinks).
     - fanout and slew checks in signoff-7, clock report on the ECO layout
   * - E7
     - The frozen table excepted the new cells but not the fillers that the ECO removes.
     - minor
     - The fillers removed under the new cells are listed by name under the frozen table's exceptions.
     - frozen check of signoff-7
   * - E8
     - The plan left out deliverables: the specification, a review row, the run record and the README.
     - minor
     - Added to the change: the specification, this table, runs clipped-1, signoff-7 and release-3, the README.
     - the landing of release 1.2
   * - E9
     - "The same shot" did not cover shot 0: after the reset both fields read 0, and shot 0 leaves the number at 0.
     - minor
     - The interface's section Clipped gate says so, and that you see shot 0's start from ``st_busy``.
     - bench run test=saturation
   * - I1
     - The interface refused "a command taken while the previous one has not been answered yet". The chip
       executes a command whose predecessor's busy reply was shifted out: what counts is the acknowledge, not
       the reply at the pins. The bench's own case of that kind expects the command executed, and its refusal
       test also accepted the previous command's final reply.
     - moderate
     - The interface defines the take and when a command is outstanding (section Command and reply). The
       refusal test became three short-frame trials that accept only the allowed replies.
     - bench run test=ring
   * - I2
     - The first reply was always busy on the page, but an operation none is answered none and a command refused
       at its take is answered refused at once. A refused take or an operation none also drops the previous
       command's final reply, while that command still executes.
     - minor
     - Both stated in section Command and reply, with the case of an operation none while a command is
       outstanding (answered none).
     - bench run test=ring (trials 2 and 3 show the previous command executed)
   * - I3
     - Whether a shot with readout off counts as a skipped capture was unstated. The chip counts it when its
       capture is on and its gate opens during a record, and a readout-off shot never blocks a later capture. No
       run made the counted case.
     - minor
     - Stated in sections Shot record stream and Collisions and in COUNTERS, and in the integration guide.
     - bench run test=shot_collisions
   * - I4
     - Beat 4 bits 13:11 and 7:6 and the best filter with no detection were undefined, and the model masked bits
       13:8 of records without a detection.
     - minor
     - The bits are reserved and read 0, and the best filter reads 0 with no detection. The model compares
       every bit.
     - bench run test=tracker (6 records without a detection)
   * - I5
     - A frame still shifting when the ring side leaves reset is taken at its end, as a command of the reset
       value and the bits shifted after the release. The page said only that frames during the reset are
       ignored.
     - minor
     - Section Register ring tells the sender to start the first frame after the two release edges.
     - none: read from the RTL only, no bench run sends such a frame
   * - I6
     - The 4 ns band after the core reset release was an estimate from timing reports, not a check.
     - minor
     - An own check holds the band to 4 ns at slow and fast on sign-off's parasitics, with a negative run.
     - make reset-band (run band-1)
   * - S1
     - With dont_touch on every spare, placement repair stopped: ``ODB-1211 Load pin 'spare_2_1_flop_1/SCD' is
       dont_touch`` and ``RSZ-3006 Failed to insert buffer before loads`` on a filter's running sum net. The
       scan enable net, with 98 spare scan enables on it, would need the same buffering.
     - serious
     - The spare flops stay free of dont_touch and are locked in place. The gates and ties keep dont_touch. The
       spare-cell check holds the flops' cell, pins and place on the final database.
     - make place in CI, make spare-check
   * - S2
     - Release 1.1 routed at 53.06%, and the 49 groups add 15,825 um2, 0.45 points, so the routed design would
       read 53.51% against the 53.5% bar.
     - serious
     - The core grows from 1,895 to 1,914 um wide, into the west gap, for 53% with the spares in. The TopMetal1
       straps keep their place on the die.
     - make check-floorplan-final, utilization item
   * - S3
     - The spare-cell check asked for dont_touch on every spare, which the flops no longer have (S1).
     - minor
     - The check asks dont_touch of the gates and ties only, and for the flops checks cell, lock and place.
     - make spare-check
   * - S4
     - Two pattern points (5_2 and 6_2) lie in the blocked gap between history 1 and captures 2 and 3, under no
       macro, and have no free place within half a pitch, so the flow rightly leaves them empty while the plan
       did not allow for it.
     - minor
     - The plan drops a point covered by a blocked gap as well as one under a macro.
     - make spare-check, group count
   * - S5
     - A spare flop ended chain 2, with the scan output mux on its Q, and in 25 of 49 groups the two flops were
       not neighbours in their chain.
     - minor
     - Each group's flops are stitched as one unit, flop 0 then flop 1, and a pair at a chain's end moves back in
       front of the nearest unit of its clock branch.
     - make spare-check, flop scan item, and the scan shift simulation
   * - S6
     - The plan put a 350 um hop at 0.3 ns. A drive 1 spare gate into it takes 0.65 to 0.91 ns at slow, so the
       stated rule would admit a splice into ``st_busy`` (0.98 ns of slack) that then fails.
     - minor
     - The distance is 250 um, the worst register found at about 238 um. A hop there adds 0.27 to 0.53 ns, and
       a spliced path needs about 1.1 ns of slack.
     - make spare-hop, make spare-check distance item
   * - S7
     - The plan said a fix of release 1.2's size draws on four groups. Mapped onto the spare kinds it needs 22
       NAND and 11 NOR, and 343 of 4,538 registers have only one or two groups within 350 um.
     - minor
     - The plan gives the counts and says that such a fix uses AOI, OAI and mux cells as NAND terms or reaches
       further groups. The estimated set path of such a fix over two groups had 6.4 ns of slack at slow.
     - none: no fix is made in this release
   * - S8
     - The plan moved a spare flop's reset to the nearest core reset net, which for the ring group is an unlisted
       crossing into the ring domain that the sign-off command's crossings check fails.
     - minor
     - The ring group's flops take the ring domain's own reset nets.
     - none: no fix is made in this release
   * - S9
     - The plan named the readout's data registers as furthest from a group. They are 46 to 86 um from one, and
       the furthest registers lie in the filter field at about 238 um.
     - minor
     - The sentence is corrected.
     - make spare-check, distance item
