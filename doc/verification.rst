Verification
============

The testbench ``anafi_lar_tb`` drives the chip top ``anafi_lar`` at its pins and checks every output against a
reference model written from the specification. Every beat of every record is compared with the model in all
16 bits, X included, beat 4's reserved bits and its best filter with no detection among them. Release 2.0's
bench is release 1.2's, folded into ``tb/``, and the table gives it. It runs in Verilator, one simulation per
test, and each test ends with ``BENCH PASS`` or with the list of its errors. The sign-off command builds and runs it on the RTL and on
the netlists.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - test
     - what it shows
   * - ``workload``
     - ordinary shots with background, noise and echoes, with readout. Every record beat, history row and tracker
       register is compared with the model. Prints ``sample_rate_msps``, ``shot_period_min_cycles`` and the
       sustained power window from shot 1 to shot 11 (``workload_window_start_ns``, ``workload_window_end_ns``)
   * - ``power_virus``
     - random full-scale codes with every filter over threshold and a full 1,024-word gate captured in every
       cycle, under 50,000 cycles. Prints the power window as ``pv_window_start_ns`` and ``pv_window_end_ns``
   * - ``sunlit``
     - a high background with noise. Servo thresholds and detections against the model (R1, C1)
   * - ``tracker``
     - first, the power-up of the integration guide with no second core reset: window entry 0, then CONTROL, then
       the first marker, three times with different entries (G 83 and W 10 at k = 4, G 300 and W 24 with a slope,
       and G 83 at k = 8, which is held to G 88). Shot 0's record must carry the written gate. Then a miss streak
       to fallback and re-acquisition, and a window entry rewritten while the tracker falls back to it (R9). Then, after a core reset, RANGE and RATE reads whose takes step one cycle at a time from 10 to
       66 cycles after a tracked shot's last gate word, across updates with a detection. Each read must give the
       model's old or new value and never the prediction r + v, and the run fails unless every offset was hit
       and the old, new and predicted values differed
   * - ``shot_collisions``
     - a gate that opens while a readout runs, and a shot marker during a shot. After release 1.2, also a shot
       with capture on and readout off whose gate opens while a record streams, which must be counted in
       COUNTERS [31:16] with no record, and a captured shot with readout off followed by a gate that must be
       captured where its record would have streamed (:doc:`interface`, sections Shot record stream and
       Collisions)
   * - ``link``
     - every single stuck line (both polarities, all 32 lines) and every adjacent bridge (wired-AND, wired-OR,
       dominant) injected outside the chip, with the pattern started at a random phase (C2)
   * - ``bist``
     - memory BIST on all nine macros, and a restart by CONTROL bit 4 after the run. Then, from a fresh memory
       BIST entry, a write of CONTROL bit 4 while the BIST runs, which must start it again, and the same write
       after the run. Counted from its write, the run that follows the cut must end exactly 4 cycles later than
       the one started from idle (:doc:`interface`, section Memory BIST). Release 1.1's bench ran this second
       part as a run of its own, ``bist_restart``, whose place the run ``saturation`` took within the
       command's limit of 12 runs
   * - ``bist_macros``
     - a stuck read bit in each of the nine macros in turn, planted by the memory models, with the BIST register
       expected to flag exactly that macro (section Faults)
   * - ``resets``
     - each reset alone and both together at the minimum length, from a random state, in mid-traffic, in each
       cycle of a ring handshake, and an access in the first cycle after each reset (R5, C3). Then an ID read
       whose take is swept in ``adc_clk`` steps across the core reset release (:doc:`interface`, section Core reset
       release). A read taken at the third ``ring_clk`` edge after the release or later must be executed, and one
       taken earlier refused. A trial whose first ``ring_clk`` edge comes less than 4 ns after the release (lead
       15, at 3.0 ns) accepts either outcome, as the interface allows
   * - ``modes``
     - entry to and exit from each ``test_mode`` value in the specified sequence, including scan to functional
       with shifted state (R7)
   * - ``ring``
     - register map, window staging, history reads, refusals and the ring's collisions. After release 1.2, three
       short-frame trials after a history read, a window commit and a GATE write (:doc:`interface`, section
       Command and reply): each accepts only the replies that the interface allows, the previous command must
       still execute, and its final reply must never leave the chip. The interface gives the final reply no
       least latency, so no trial requires a refusal at a given edge
   * - ``saturation``
     - the clipped-gate flag (:doc:`interface`, section Clipped gate): a code of 255 in each of
       the four lanes, at the gate's first and last word, in the words just before and after the gate (flag 0), a
       clean shot after a clipped one, a clipped record streaming out while the next gate opens and is skipped,
       and the reverse, an ignored marker, capture off, readout off, a core reset, and codes of 255 in link check
       and memory BIST mode (flag 0). STATUS bit 6 with STATUS [31:16] and beat 4 bit 14 are compared with the
       model

Four filters
------------

The specification accepts 4 to 6 filters, and the sign-off command runs the bench at the RTL's 6 only, since its
bench may not override a parameter. ``make bench-filters4`` (in CI) builds the same bench in Verilator with the
core at ``N_FILTERS`` 4, set by a one-line ``defparam`` in a copy of the top in ``build/bench_filters4``, and the
model at 4 through the define ``ANAFI_N_FILTERS``, whose default is 6. It runs ``tracker``, ``sunlit`` and
``shot_collisions``, which give records with and without a detection and move the best filter over 1, 2 and 3.
Every record is compared with the model in all 16 bits, and a check of its own holds beat 4 to the interface:
the flags of missing filters read 0, the best filter reads 0 with no detection, and otherwise it is a present
filter whose flag is set. Each run's thresholds are the six-filter values taken by filter width.

The negative run ``make bench-filters4-fails`` builds the core and the model at different counts, 4 and 6 both
ways, and every run must fail. It fails on the record's flags, and with the core at 6 on the beat 4 check too.

The runs ``workload``, ``power_virus``, ``ring``, ``modes``, ``resets``, ``link``, ``bist``, ``bist_macros`` and
``saturation`` do not run at 4 filters, and best filter 0 is never chosen in the three that do. A history read of a
missing filter, which the interface gives as 0, is made by no run.

Ring handshake under reset
--------------------------

A zero-delay simulation of the chip shows no race between the clears of a reset, so ``make handshake-sim`` (in CI)
runs ``ring_if`` and ``config_regs`` on their own in Icarus (``tb/handshake_tb.sv``) with one asynchronous clear
at a time delayed by 0.2 ns. ``tb/handshake_variants.py`` finds every always block with an asynchronous clear and
every reset port of a synchronizer in the two modules, and builds one variant for each, plus one with no delay.
The command wires reach the core side with their own delays of 0 to 0.3 ns. Each variant sweeps the ring reset
across an ``adc_clk`` period and across the first three periods after a take, and the core reset across a
``ring_clk`` period from an edge, from a take and around a second take, and across two periods from the execution
of a THRESHOLD read, in steps of 0.1 ns. After each reset a probe command must execute. Every write that the core
executes must be one that a frame sent, exactly as sent, and at most once, and no command sent before a core reset
may execute after it. The commands are THRESHOLD writes, which the bench sees at the configuration outputs, and one
THRESHOLD read, which it times by its acknowledge. Each reply, shifted out by the next frame, must be done with its
own command's data (zero for a write, the threshold held at the read's execution for a read), refused with zero
data, or none after a ring reset, and the probe's reply must be done.

No delayed clear moves the core reset's arrival at the ring side's ``u_core_reset``, so four more variants let
``core_reset_n`` reach ``ring_if`` 0.2, 1, 10 and 45 ns after it reaches ``config_regs`` and sweep the core reset
around a second take. The handshake holds while that lateness stays under one ``ring_clk`` period, and 45 ns lies just
inside it. A last variant sends a GATE write and a THRESHOLD read with frames 8 ``ring_clk`` cycles apart, at 100
phases of the take against ``adc_clk``, and the final reply must be loaded by the seventh ``ring_clk`` edge after the
take.

.. list-table::
   :header-rows: 1

   * - sweep
     - release 2.1's RTL
     - release 2.2's RTL
   * - core reset 0.2 ns late at ``ring_if``, around a second take
     - fails at 2 of 500 offsets (24.85 to 24.95 ns)
     - passes
   * - 1 ns late
     - fails at 10 offsets (24.05 to 24.95 ns)
     - passes
   * - 10 ns late
     - fails at 100 offsets (15.05 to 24.95 ns)
     - passes
   * - 45 ns late
     - fails at 450 offsets
     - passes
   * - final reply of the GATE write and the THRESHOLD read
     - third ``ring_clk`` edge after the take at every phase
     - fourth edge at every phase

Each failure on release 2.1's RTL is the THRESHOLD 5 write answered done although it never executed. The repair
also failed at 51 ns of lateness, in a run outside CI. The core reset's hazard in the earlier handshake needed two
clears late at once, so no variant of one delayed clear showed it, and the sweep is weaker for the core reset than
for the ring reset. The whole sweep took 83 s with 8 jobs.

The negative run ``make handshake-sim-fails`` puts the ring reset pin on the acknowledge's clear
(``tests/faults/handshake_async_clear.patch``) and must fail. It fails with a THRESHOLD 0 write executed a second
time. Likewise ``make handshake-sim-reply-fails`` gives the reply registers back their clear by the core reset
(``tests/faults/reply_reset.patch``) and must fail the read sweep. It fails with the read answered done with data
0 when the reset falls from 57.55 ns after the execution, once the ring side has sampled the acknowledge. The
negative run ``make handshake-sim-late-reset-fails`` decides ``outstanding`` from ``acknowledge_synced`` again
(``tests/faults/acknowledge_stage.patch``), runs only the four late variants and must fail with the THRESHOLD 5
write answered done. It fails at the same offsets as release 2.1's RTL.

Sample rate
-----------

``sample_rate_msps`` counts the samples from the first shot's word 0 to the last word whose filter outputs were
compared. Inside the gates a word is compared through its capture record, and outside them through the noise
counts of the history, which cover every word between two gates. A sample counts only if the whole record or
history row that it feeds matched the model, and the figure divides the count by the span's time. A word that is
not compared, or a mismatch anywhere in the span, lowers the figure below 400 MS/s. The run prints the span with
the figure.

Faults
------

The sign-off configuration plants a stuck read-data bit in the 1024x32 wrapper (``tests/faults/``), which the
``bist`` run must catch. The bit is stuck in all six 1024x32 macros at once, so the fault shows that
``st_bist_fail`` rises, but not that each macro sets its own flag of the BIST register.

The per-macro flags are shown by the run ``bist_macros``. The sign-off configuration gives both memories a model
(``tb/sram_fault_models.v``) that wraps the kit's behavioural memory and sticks one read bit of one chosen macro.
The bench's package ``macro_faults`` names the macro, the bit and its level, and with no macro chosen the models
pass the kit's read data unchanged. The run faults each of the nine macros in turn, a different bit each time at
alternating levels, runs the BIST, and expects ``st_bist_fail`` high and the BIST register to read exactly
0x0001_0000 plus that macro's own fail bit (bit 0 for capture 0 up to bit 8 for history 2). Faulting the next
macro along instead of the expected one made all nine comparisons fail, for example "data 00010002, expected
00010001".

Mutant survivors
----------------

The mutants check of the sign-off command draws its mutants from the RTL text, so the numbers below hold for the
default draw. You can repeat the check alone with::

    signoff run signoff/anafi_lar.toml --only design,bench,mutants --out build/signoff/mutants

The draw on the RTL of commit febbe65 left two survivors of 30 (all) and 20 (control), mutants 16 and 93, and
proved mutants 0, 95 and 108 equivalent. Both survivors cannot be told from the design at the pins of a chip that
is used as :doc:`interface` requires. Earlier draws left three more, which the bench now catches. Their numbers
change with every edit of the RTL, so the table names them by their change.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - verdict
   * - 16
     - test enable of the BIST clock gate (``u_bist_gate``) stuck at 0
     - equivalent at the pins
   * - 93
     - second stage of the shot marker synchronizer (``u_ingest.u_marker_sync.second``) never reset
     - equivalent at the pins
   * - 3
     - ``~finish[1]`` stuck at 1 in the BIST trigger (``mbist``)
     - caught by the restart part of ``bist``. A start during a run then triggers one cycle earlier, with the
       BIST ports released for one cycle only, and the cut run ends 3 cycles later than the idle one where the
       interface's section Memory BIST states 4
   * - not drawn
     - fail flag of history 2 (bit 8 of the BIST fail flags) stuck at 0
     - caught by ``bist_macros``, which faults history 2 alone
   * - not drawn
     - first stage of the ring side's core reset synchronizer never reset
     - caught by ``resets`` while that synchronizer released the core reset only. The ring side then saw the
       core's release one ``ring_clk`` edge early, and a read taken at the second edge after the release was
       executed, which the interface's section Core reset release refuses. The synchronizer now has no reset at
       all

Mutant 16 changes the clock of the BIST registers only in scan mode, where the gate's enable is low and its test
enable is the only way to clock them. In scan mode the status pins carry ``scan_in``, and the BIST registers
hold their reset values apart from ``started`` and the compare pipeline, because no trigger can occur outside
memory BIST mode. Their done and fail outputs therefore read the same with the clock on or off. Every way out of
scan mode goes through a core reset, which clears the BIST registers. Only a change of ``test_mode`` from scan
to memory BIST with ``rst_n`` high, which the interface does not allow, would show the mutant (the BIST would
then start at once). The test enable is there for the scan chains, which exist only in the netlist, and the scan
shift check of the final netlist (``scan-sim-final``) clocks the BIST's flops through it.

Mutant 93 lets the marker synchronizer's second stage keep its value when the core reset asserts. Since
``adc_clk`` must run during every reset, the stage takes the cleared first stage at the next edge, while every
register that reads it (``marker_seen``, the start pulse, the shot flag and the ignored count) is still held in
reset. At the release both versions hold 0. In scan mode the marker reaches nothing, because shots are taken only
in functional mode. Only a core reset pulse in scan mode that no ``adc_clk`` edge sees, followed by a change of
``test_mode`` with ``rst_n`` high, would show it.

The mutant of the history 2 fail flag hides a fault in history 2 from both the BIST register and ``st_bist_fail``.
With working memories every BIST run reads back what it wrote, so only a faulted macro can show it, and the bench
may not reach inside ``dut`` to plant one. The memory models of the sign-off configuration plant it instead
(section Faults).

Power-virus stimulus
--------------------

The power virus's codes are generated into ``tests/cases/`` by the generator script beside them. The file says
that it is generated. Rerun the generator after a change to it and commit both.

Checks of the final netlist and layout
--------------------------------------

``make signoff`` runs these after the sign-off command, each with a negative run that must fail.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - target
     - what it checks
     - negative run
   * - ``scan-sim-final``
     - shift, capture and unload through all four chains of the final netlist, then the exit to functional mode
       with no ring command executed (R6, R7, R8)
     - ``scan-sim-fails`` breaks one chain
   * - ``four-state-sim``
     - Icarus, four states, every register and memory starting at X: in each mode (functional, link check, memory
       BIST, and scan with ``scan_en`` low) all 24 outputs stay 0 or 1 after the reset sequence, for 200
       ``adc_clk`` cycles, and in memory BIST mode for 10,600 cycles, until the BIST has ended
     - ``four-state-sim-fails`` ties the reset of ``ring_dout``'s register inactive and must find ``ring_dout``
       unknown in every mode
   * - ``clock-report``
     - ``adc_clk`` insertion from the pad at most 3.5 ns and skew at most 0.6 ns at every register and memory
       clock pin that ``adc_clk`` reaches, in each of the four modes, at slow and at fast
     - ``clock-report-fails`` puts four delay cells ahead of one register clock in functional mode, and
       ``clock-report-fails-scan`` puts them ahead of one ring register, which only scan mode may fail on
   * - ``reset-band``
     - the band after the core reset release in which a ``ring_clk`` edge may or may not be counted: its late
       edge under the interface's 4 ns and its early edge above 0, at slow and at fast (section Reset release
       band below)
     - ``reset-band-fails`` makes the data cells' late delays twice as long, and the late edge must fail at slow
   * - ``fill-coupling``
     - sign-off's setup and hold slack less the slack lost to grounded metal fill, every mode at slow and fast
     - ``fill-coupling-fails`` takes +0.001 ns for every sign-off slack
   * - ``check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation, chains, routing layers and TopMetal2 spacing of the
       placed design
     - ``check-floorplan-fails`` moves one macro, ``check-floorplan-fails-utilization`` shrinks the core and
       ``check-floorplan-fails-tm2`` puts a TopMetal2 line beside a strap
   * - ``check-floorplan-final``
     - the same items on the routed database, with the routed utilization bar
     - the negative runs of ``check-floorplan``
   * - ``pad-drc``
     - the kit's main and extra DRC rules on the I/O row of the final GDS, where sign-off reads no cut (section
       Pad ring DRC below)
     - ``pad-drc-fails`` plants a TopVia2 cut 0.45 um beside one of a core supply pad's own cuts and must fail on
       TV2.a or TV2.b
   * - ``strict-antenna``
     - the antenna rule on the final GDS, memories included, with a diode counted only from the metal that
       joins it (section Antennas at the memories below)
     - ``strict-antenna-fails`` runs the same deck on an inverter with a 1,000 um Metal2 line on its input and
       must find Ant.b from Metal2 up

Pad ring DRC
~~~~~~~~~~~~

Sign-off's drc check takes the kit's I/O cells as black boxes and reads no cut inside them. The flow draws over
them all the same: the north and south supply stubs end on the pads' core supply rails, and signal wires reach
the pads' core-side pins. ``make pad-drc`` (``scripts/pad_drc.py``) cuts the I/O row out of the final GDS and runs
the kit's own runner on the cut, with the main rules and the extra rules and without density, which means
nothing on a cut. It judges every I/O cell (pads, corners and I/O fillers) grown by 5 um, less the outer 15 um of
the row, where the kit's bond pad meets its I/O cell and the flow draws nothing; the cut reaches 10 um further.
Every marker in that area fails, and so does a marker between the area and the cut's edges. Two kinds are
printed and not counted: markers on the cut's own edges, where the cut splits a via or a wire, and markers that a
kit cell gives alone, which the report places in that cell's own context. The kit's clamp cells
``sg13g2_Clamp_P15N15D`` and ``sg13g2_Clamp_N15N15D`` carry Metal1 pin shapes off the 5 nm grid in the kit's own
GDS, and the check lists those 12 markers of ``metal1_pin_Offgrid`` on every run. The cut takes about five
minutes on four processes.

Antennas at the memories
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off judges antennas on the routed database, where a memory is its abstract: it sees an input's gate area
and its partial metal on Metal2, but not the wire and the gates inside the memory. The kit's antenna deck reads
them in the GDS, but takes a gate as protected once a diode joins its net on any layer. ``make strict-antenna``
(``scripts/strict_antenna.py``) runs a copy of the kit's deck, made at run time in the work folder, in which a
diode protects a gate only from the layer where it joins the net up, and fails on every marker: the limit is the
kit's 200 for metal and 20 for vias, with no allowance. Each marker is printed with its ratio, its place and the
memory or cell that holds it. The deck took 20 to 26 minutes on four threads (runs checks-1 and signoff-20).

The flow gives every memory input, and every gate input on a memory output, an ``sg13g2_antennanp`` within 40 um
(``flow/macro_diodes.tcl``): at global route after the repairs, and in the timing round for the nets that its
hold buffers start at a memory pin. On logic nets the deck and OpenROAD's check_antennas differ slightly: the deck
read 200.7 and 200.3 where check_antennas read 199.77 and 199.86 (runs checks-1 and signoff-25), so the timing
round repairs antennas against a cumulative limit of 180, set in its own session only. On release 2.3's final GDS
the deck found no marker (runs signoff-26 and release-7).

Clock report
~~~~~~~~~~~~

``make clock-report`` measures ``adc_clk`` on the final database with the sign-off command's parasitics of each
corner (maximum RC at slow, minimum RC at fast), which its run of the same layout leaves in
``build/signoff/anafi_lar/parasitics``; ``make signoff`` runs it after the command. It runs
``scripts/clock_report.tcl`` once for each mode and corner, eight sessions in all, and each session loads one
corner's libraries and reads that mode's constraint file. The limits are those of the specification (ANAFI-LAR
specification, section Clocks and resets), and they hold in every mode in which ``adc_clk`` clocks a register.
Up to run signoff-5 the report read the flow's nominal extraction at both corners. On the layout of signoff-5,
sign-off's maximum-RC file moved the slow figures in func and scan from 2.201 to 2.589 ns (skew 0.388 ns) to 2.251 to
2.663 ns (skew 0.413 ns).

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - ``test_mode[1:0]``
     - ``scan_en``
     - ``adc_clk`` reaches
   * - func
     - ``constraints/anafi_lar_func.sdc``
     - 00
     - 0
     - every register and memory but the link check and memory BIST branches
   * - link
     - ``constraints/anafi_lar_link.sdc``
     - 01
     - 0
     - as func, with the link check branch
   * - bist
     - ``constraints/anafi_lar_bist.sdc``
     - 10
     - 0
     - as func, with the memory BIST branch
   * - scan
     - ``constraints/anafi_lar_scan.sdc``
     - 11
     - free
     - every register and memory, the ring registers through the clock mux

A pin counts in a mode when ``adc_clk`` is the only clock that arrives there. The pins are the clock pins of
every flop and latch and both clock pins of every memory (``A_CLK`` and ``A_BIST_CLK``). The timer stops a clock
at an integrated clock gate whose ``GATE`` is held low even when its ``SCE`` is high, so in scan mode the report
holds ``GATE`` high on the link check and memory BIST gates, as the gate itself does in silicon. The report prints
each gate that it holds open.

Each session first checks the mode at the pins: ``test_mode``, ``scan_en`` and the select of the clock mux must
carry the values of the table. It then prints the number of clock pins, the earliest and latest arrival, the
mean and the skew, and the two pins that set the skew. A session fails when the latest arrival exceeds 3.5 ns,
when the skew exceeds 0.6 ns, when ``adc_clk`` reaches no clock pin, when a pin has no arrival, or when the mode
cannot be set up. The target runs all eight sessions, prints one line for each from
``build/clock_report/summary.txt``, and fails if any session failed.

In functional mode the report also gives the ADC pad registers, the stream registers and the ``clock_forward``
input against the mean arrival, and the worst port and internal paths. In scan mode it gives the arrival at the
ring registers against the other registers, and where the mux's ``adc_clk`` input joins the tree, with the
arrival at each net above it. Use these lines to choose the net to which the mux input moves.

On release 2.0's final layout (run signoff-12) ``adc_clk`` reaches 4,304 clock pins in func and 4,664 in scan,
from 2.404 to 2.804 ns at slow (skew 0.400 ns) and 0.993 to 1.260 ns at fast (skew 0.267 ns), in every mode. On
the layout before it (run signoff-11) the range tracker's arithmetic gate put 272 registers at up to 3.041 ns and
the skew at 0.688 ns, over the limit, which the timing round's gate balancing removed.

You can run one session by hand from the repository root, for example::

    CLOCK_DB=build/pd/results/ihp-sg13g2/anafi_lar/eco/6_final.odb \
    CLOCK_SPEF=build/signoff/anafi_lar/parasitics/slow_1p08V_125C.spef \
    CLOCK_CORNER=slow CLOCK_MODE=scan openroad -exit -no_init scripts/clock_report.tcl

Without ``CLOCK_SPEF`` the report estimates the parasitics from the global routes, or from placement when the
database has none. With it, the session fails when the file is missing, when the timer's annotation report cannot
be read, or when any driver is only partly annotated, which is what a file of another layout gives. It prints the
number of drivers without parasitics: 628 on the layouts of signoff-5 and signoff-6. On signoff-6's these are 558
inverters and buffers whose outputs drive nothing, the 46 input ports, and the 24 output pads, whose nets to their
bond pads have no wire.

The figures are late arrivals with one corner loaded, under the constraints' late derate (1.05). The timer's own
``report_clock_skew`` gives larger figures, since it sets an early arrival (derate 0.95) against a late one and
adds the clock uncertainty and the reconvergence term, and its setup figure also takes clock-gate pins inside the
tree. On the layout of signoff-5, in func and scan mode at slow, it printed a hold skew of 0.872 ns, between a
servo register (2.017 ns early) and history 1's ``A_CLK`` (2.611 ns late), where the clock report's late arrivals
spread by 0.413 ns. The sign-off command's own clock skew figure for that layout, 0.915 ns, is of that kind; how
the command forms it was not read, and none of its limits binds it.

``clock-report-fails`` puts four delay cells ahead of one ``adc_clk`` register in functional mode at slow, and
the report must fail. ``clock-report-fails-scan`` puts them ahead of one ring register, which takes ``adc_clk``
in scan mode only. The func, link and bist sessions must still pass, and the scan session must fail with that
register as the latest pin. ``clock-report-fails-parasitics`` gives the session the slow corner's file of the
routed database before the timing round, whose netlist lacks the round's buffers, and the session must fail on
the partly annotated drivers.

Reset release band
~~~~~~~~~~~~~~~~~~

The interface (section Core reset release) numbers the ``ring_clk`` edges from 1 after the ``adc_clk`` edge at
which the core leaves reset, and lets an edge that comes less than 4 ns after that edge go uncounted. ``make
reset-band`` holds the final layout to that band with ``scripts/reset_band.tcl`` (which shares its verdict and
its reading of a corner's libraries with the clock report, in ``scripts/corner_check.tcl``), one session a corner, on the
sign-off command's parasitics of the corner and with the constraints' derating of 5% either way. The release
travels from ``u_core.reset_register`` (``adc_clk``) to the data input of the first flop of the ring side's core
reset synchronizer (``ring_clk``). The script sets both clocks to one period and phase, outside scan, with no
exception on the crossing, so that the timer's checks give the band between the pins:

- the late edge is the period less the worst setup slack against the next ``ring_clk`` edge. A ``ring_clk``
  edge at least this late after the ``adc_clk`` edge counts. It must lie under 4 ns.
- the early edge is the least hold slack against the same edge. A ``ring_clk`` edge at most this late does
  not count yet. It must lie above 0, so that no edge at or before the ``adc_clk`` edge counts.

Up to release 2.0 the synchronizer was released asynchronously, and the script took the recovery and removal
slack at the resets of both flops instead. The bench's release sweep
(run ``resets``) accepts either outcome for a lead that falls within 4 ns, which the band now backs at the pins.
The clock jitter and the board's skew between the two clock pins are not in the figure.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The four-state run compiles the netlist once and simulates it once for each mode, which the testbench takes at
run time. Each run follows the mode change of the ANAFI-LAR interface (section Modes): ``test_mode`` is set at
0 ns with both resets low, ``ring_rst_n`` is released at 400 ns and ``rst_n`` at 500 ns, and the outputs are
checked from 1 us after the release on both edges of both clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``adc_clk`` period
     - cycles checked
   * - ``func``
     - 00
     - 10 ns
     - 200
   * - ``link``
     - 01
     - 10 ns
     - 200
   * - ``bist``
     - 10
     - 10 ns
     - 10,600
   * - ``scan``
     - 11
     - 40 ns
     - 200

The ADC inputs stay idle at 0x08080808 and no shot or ring frame is sent, so in link check mode
``st_link_fault`` rises after the first block, which is expected. In memory BIST mode the BIST must end within
the check, or the mode cannot pass.

The kit's SRAM models are compiled in their functional branch, which treats an unknown enable as no access, so
an unknown macro pin cannot show there.

Each mode ends with one of these results, which the run prints as it goes and writes, one line per mode, to
``summary.txt`` in its work folder:

.. list-table::
   :header-rows: 1

   * - result
     - meaning
     - exit code
   * - ``PASS``
     - no output was X or Z at any check
     - 0
   * - ``UNKNOWN``
     - the outputs listed were X or Z at some check
     - 1
   * - ``ERROR``
     - the mode could not be judged: a missing file, a crash or timeout of vvp, a check cut short, or an output
       line that the testbench does not write
     - 2

The run exits with the highest code of its modes. ``four-state-sim-fails`` needs exit code 1 and ``ring_dout``
among the unknown outputs of every mode in ``summary.txt``. To run some modes only while you debug, give
``--modes``, for example ``--modes func,scan``.

Floorplan check
~~~~~~~~~~~~~~~

Utilization counts standard cells and memories against the core area. Fill never counts (cells of class
CORE SPACER, or named in ``FILL_CELLS``). The bar depends on the stage, which the check reads from the database,
since only a routed database holds signal wires. Each make target also names the stage that it expects
(``CHECK_STAGE``), and a database of the other stage fails the item ``stage``.

.. list-table::
   :header-rows: 1

   * - stage
     - utilization bar
   * - routed
     - 52.5 to 53.5%
   * - placed
     - 50.0 to 52.0%

The clock tree, the repair and hold buffers and the antenna diodes add about 2 points after placement (51.0%
placed in run place-4, 53.1% routed in run signoff-4). Placement only predicts the routed figure, so its bar is
51% within 1 point, and the routed bar is the one that the specification sets (section Floorplan).

Each negative run reads the placed database, plants one fault in memory only, and must exit with code 1 and name
its item on the last line of the log, ``check_floorplan: failed items:``. The logs are in
``build/check_floorplan``.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - item that must fail
   * - ``check-floorplan-fails``
     - capture 1 moved 30 um west and turned R90
     - ``column u_capture_ram_1``
   * - ``check-floorplan-fails-utilization``
     - core shrunk by 100 um from its west edge
     - ``utilization``
   * - ``check-floorplan-fails-tm2``
     - a TopMetal2 line 2 um wide and 100 um long, 2 um from the strap nearest the core centre
     - ``TM2.bR``

Note that a moved macro fails several other items too (orientation, channel, halo, memories fixed). The other
two faults fail their item only.

Spare cells
~~~~~~~~~~~

``make spare-check`` reads the final database and holds the spares to the specification (section Spare cells).
It prints one line per item:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - what it holds
   * - spare names, group contents
     - every ``spare_*`` instance follows the naming pattern, and every group holds the specification's cells of
       each kind
   * - group count, group places
     - a group stands at every pattern point that no macro, halo or blocked gap covers, within half a pitch of
       the point, plus the ring group
   * - ties
     - every gate input and flop D input is tied low, and every flop reset high, by a tie cell of its own group
       with at most seven loads, and no tie net leaves its group
   * - open outputs
     - no spare gate output has a load
   * - flop scan, flop clock
     - each spare flop's Q drives exactly one scan input, flop 0 comes before flop 1 of its group, its scan
       enable is the chains' enable, and its clock is an ``adc_clk`` leaf or, for the ring group, the ring
       clock behind the clock mux
   * - locked
     - every spare is inside the core and locked, and every gate and tie is dont_touch
   * - register distance
     - every register lies within 250 um (Manhattan, centre to centre) of a full group, with a histogram in
       50 um steps

Two negative runs plant a fault in memory and must fail on the named items (``make spare-check-fails``). One
removes the group whose loss leaves a register furthest from the rest, which must fail the group count and the
register distance, and one cuts one gate input from its tie, which must fail the ties item alone.

On the placed database of release 2.0 every item passed: 49 groups of 24 cells (1,176 spare cells, 1,813 tied
inputs on 294 tie cells, 784 open outputs, 98 flops), the largest move from a pattern point 92.2 um, and the worst
register 238.8 um from a full group (``u_core.u_ingest.window_last[15]``). Removing group 1_6 left a register
350.3 um from the nearest group and failed the group count, the chain (the removed flops' neighbour then drives
nothing) and the distance, and the cut input failed the ties item alone.

Fill coupling
~~~~~~~~~~~~~

The density fill of ``flow/fill.py`` is drawn into the GDS after the final database has been extracted, so
sign-off's parasitics do not contain it. ``make fill-coupling`` bounds its effect on timing. It reads the metal
fill of the final layout (datatype 22 of Metal1 to Metal5 in the top cell), splits it into boxes and puts them
into a copy of the final database as special wires of a new net ``FILL_GROUND`` of type GROUND. The copy and the
unchanged database are extracted with OpenRCX as the flow extracts (``rcx_patterns.rules``, model index 0), and
each of the four modes is timed with each extraction at slow and at fast, one corner and mode a session. It reads
the sign-off report (``build/signoff/anafi_lar/report.json``), so ``make signoff`` runs it after the command, with
its negative run (``fill-coupling-fails``, which takes +0.001 ns for every sign-off slack and must fail on setup in
func at slow).

OpenRCX measures every signal wire against the special wires of a supply net but does not extract the supply net
itself. A signal wire's coupling to a fill box therefore goes into the wire's ground capacitance, and the SPEF
with fill has fewer coupling capacitances and no ``FILL_GROUND`` net. Grounded fill raises a wire's capacitance
more than the floating fill of the chip does, so the result is an upper bound.

For each mode, corner and check, the slack lost is the larger of the loss of worst slack and the largest loss at
any of the 100 worst endpoints of either extraction. Sign-off derives its slow and fast parasitics from one
nominal extraction, so the loss is multiplied by sign-off's ratio of that corner's wire capacitance to the
typical one (1.12 at slow). The factor is never taken below 1, and fast is not scaled. The bound is sign-off's
slack less the scaled loss, and the check fails when any bound is negative. It also fails when a file is missing,
a tool exits with an error, a table line cannot be read, the fill raises no net's capacitance, or the extraction
without fill differs from sign-off's typical wire capacitance by more than 2% (a report of another layout).

The results are in ``build/fill_coupling/summary.txt``, and the negative run's in ``fails_summary.txt`` beside it
(up to run release-2 the negative run overwrote ``summary.txt``). Every step is reused while its inputs are
unchanged, and ``--fresh`` redoes them.

Results
^^^^^^^

On release 2.3's final layout (run signoff-26, reports of run signoff-27) every bound is positive, the least
+0.017 ns:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst slack without / with fill
     - largest endpoint loss (scaled)
     - sign-off slack
     - bound
   * - func, link, bist, slow, setup
     - +0.993 / +0.935 ns
     - 0.238 ns (``st_busy``, +1.210 to +0.998 ns)
     - +0.924 ns
     - +0.686 ns
   * - scan, slow, setup
     - +3.481 / +3.226 ns
     - 0.426 ns
     - +3.113 ns
     - +2.687 ns
   * - every mode, slow, hold
     - +0.225 / +0.298 ns
     - 0.017 ns
     - +0.265 ns
     - +0.248 ns
   * - func, link, fast, hold
     - +0.102 / +0.111 ns
     - 0.006 ns
     - +0.090 ns
     - +0.084 ns
   * - bist, scan, fast, hold
     - +0.061 / +0.094 ns
     - 0.006 ns
     - +0.023 ns
     - +0.017 ns

On release 2.2's final layout (run signoff-19) the least bound was +0.042 ns, on hold at fast.

Releases 2.0 and 2.1 failed the bound (-0.113 ns in run signoff-12 and -0.204 ns in run signoff-17). Their largest
losses lay on the configuration read multiplexer, whose long nets gathered registers from the whole core on
placement buffers of size 1 and 2, each of whose loads the grounded fill raised by 3 to 18% (traced on run
signoff-13's layout). The timing round now gives every driver of a net over 150 fF its next size, which moved the
largest loss at slow from the multiplexer (0.462 ns) to a status output (0.325 ns) and raised the worst setup slack
from +0.258 to +0.751 ns. The figures below are release 1.1's and 1.2's.

The final layout of run signoff-6 holds 610,300 metal fill boxes. Release 1.2's ECO layout (run signoff-7) holds
609,943, and its bounds equal those below to the 0.001 ns shown, the least again +0.054 ns.

.. list-table::
   :header-rows: 1

   * - layer
     - boxes
     - share of the die
   * - Metal1
     - 106,059
     - 11.7%
   * - Metal2
     - 176,814
     - 19.8%
   * - Metal3
     - 107,307
     - 9.5%
   * - Metal4
     - 106,511
     - 10.0%
   * - Metal5
     - 113,609
     - 11.7%

The Activ and GatPoly fill (47,674 shapes on each layer) is not modelled. The metal fill raises the total wire
capacitance from 363.3 to 394.1 pF (+8.5%), on 29,803 of 30,915 nets. The largest net, ``net8427``, goes from
390.2 to 415.4 fF (+6.4%). The net raised most is ``adc_data_core[2]``, from 111.0 to 196.7 fF (+77%).
Shielding lowers 158 nets by at most 0.04 fF. The extraction without fill gives 363.3 pF, as sign-off's typical
corner does.

Slack in ns, from this check's extraction without and with fill, in run signoff-6 (``make signoff``). "Endpoint"
is the largest change at one of the 100 worst endpoints, and "lost" is the loss that the bound subtracts, scaled
by 1.12 at slow.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - no fill
     - fill
     - change
     - endpoint
     - lost
     - sign-off
     - bound
   * - func, link, bist
     - slow
     - setup
     - +0.722
     - +0.486
     - -0.237
     - -0.237
     - 0.265
     - +0.505
     - +0.240
   * - scan
     - slow
     - setup
     - +4.678
     - +4.385
     - -0.293
     - -0.325
     - 0.364
     - +4.421
     - +4.057
   * - func, bist
     - slow
     - hold
     - +0.248
     - +0.276
     - +0.029
     - -0.012
     - 0.013
     - +0.281
     - +0.268
   * - link, scan
     - slow
     - hold
     - +0.248
     - +0.276
     - +0.029
     - -0.066
     - 0.074
     - +0.281
     - +0.207
   * - func, link, bist
     - fast
     - setup
     - +3.865
     - +3.883
     - +0.018
     - -0.106
     - 0.106
     - +3.880
     - +3.773
   * - scan
     - fast
     - setup
     - +7.762
     - +7.634
     - -0.129
     - -0.135
     - 0.135
     - +7.878
     - +7.743
   * - func, bist
     - fast
     - hold
     - +0.093
     - +0.100
     - +0.008
     - -0.006
     - 0.006
     - +0.080
     - +0.074
   * - link, scan
     - fast
     - hold
     - +0.093
     - +0.094
     - +0.002
     - -0.025
     - 0.025
     - +0.080
     - +0.054

Every bound is positive; the least is +0.054 ns, for hold at fast in link and scan modes. The loss there is at
one endpoint, the scan input ``scan_in[0]`` to ``u_core.u_ingest.seen_pair[1]`` (pin SCD), which has +0.120 ns
without fill and keeps +0.094 ns with it. The bound is conservative, since it subtracts the largest loss at any of
the 100 endpoints from the worst slack of all: the endpoints that set the worst hold slack (memory data inputs)
lose at most 0.006 ns, and the worst hold slack itself rises with fill.

In run signoff-5 the same bound was -0.025 ns there (sign-off's +0.016 ns less 0.041 ns), and the miss stood in
``signoff/pending``. The timing round had repaired hold first and then upsized drivers, which took the worst hold
endpoint from its 0.1 ns margin to +0.016 ns. With hold repaired last (run eco-14) sign-off's worst hold slack at
fast is +0.080 ns, and the row is gone. The loss at ``scan_in[0]`` also fell, from 0.041 to 0.025 ns; why was
not traced.

The largest losses are on port paths. The fill slows the ``adc_clk`` trunk (the first two nets from the pad gain up
to 29%), which delays the clock at the registers by about 0.15 ns at slow, and port budgets count from the ideal
clock edge. An output such as ``st_bist_done`` loses setup by the later launch, and an input such as
``scan_in[0]`` loses hold by the later capture.

The whole check takes about 4 minutes with four threads.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - reading the fill (KLayout)
     - 16 s
     - 416 MB
   * - extraction without fill
     - 25 s
     - 416 MB
   * - extraction with fill
     - 105 s
     - 785 MB
   * - timing, each of 16 sessions, four at a time
     - 29 s
     - 599 MB

Not measured
^^^^^^^^^^^^

- Front-end fill (47,674 Activ squares and as many GatPoly bars). The extraction rules describe the metals only.
- Fill inside cells and macros, and coupling through the SRAM macros and pad cells, which the database holds as
  abstracts. The fill keeps 2 um off every cell larger than a standard cell.
- TopMetal1 and TopMetal2, which get no fill.
- The typical corner, and crosstalk delay. Coupling is timed as grounded capacitance, as in sign-off.

Negative run
^^^^^^^^^^^^

``make fill-coupling-fails`` takes +0.001 ns for every sign-off slack. It must exit with code 1 and report the
setup bound of func mode at slow as failed. It reuses the extractions and timing of ``make fill-coupling``, so
it takes seconds once that has run.

IR maps
-------

``scripts/ir_map.py`` draws each rail's static drop from the ir check's voltage file and lists the 20 worst
nodes. The sustained workload's map comes from the same configuration with the power window changed::

    signoff run signoff/anafi_lar.toml --only power,ir -D power_run=test=workload \
      -D power_from=workload_window_start_ns -D power_to=workload_window_end_ns --out build/signoff/sustained

Note that the sustained workload draws more power in all than the power virus (94.1 against 88.6 mW in runs
signoff-5 and signoff-6) because it streams records into the 10 pF board loads. That power is in the pads, which
the ir check leaves out, so the power virus still sets the drop on the core rails.

Hot spots
~~~~~~~~~

The hot spots are the local peaks of a run's worst-node lists. Those of run signoff-3 are listed with their drops
in ``runs/ir/hot_spots.csv``. ``scripts/hot_spots.py`` finds the worst loaded pin within 60 um of each of them in
a later run's ir folders and writes the drops before and after::

    python3 scripts/hot_spots.py runs/ir/hot_spots.csv --ir power_virus=build/signoff/anafi_lar/ir \
      --ir workload=build/signoff/sustained/ir --out runs/ir/RUN_hot_spots.csv

The script fails on a missing file, an unreadable line or a hot spot with no loaded pin near it. It compares
places, not cells, since the cells move from one layout to the next. Runs signoff-5, signoff-6 and signoff-7
give the figures in the README.

Scan-mode clock gates
---------------------

OpenSTA treats an integrated clock gate whose ``GATE`` is held at 0 as shut, even when its ``SCE`` is 1. In scan
mode ``test_mode`` holds ``GATE`` low on the link check and memory BIST gates while ``SCE`` opens them, so the
scan-mode constraints hold ``GATE`` at 1 on those two gates. Without that line sign-off left the registers behind
them unclocked in scan. With it, run signoff-5 timed 59,161 endpoints (57,722 in signoff-3) and found scan setup
at +4.88 ns and hold at +0.016 ns at worst (run signoff-6: 59,157 endpoints, scan recovery +4.421 ns, hold
+0.080 ns). The clock report does the same on its own, and from run eco-14 on so does the timing round's scan-mode
hold repair.
