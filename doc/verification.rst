Verification
============

The testbench ``anafi_lar_tb`` drives the chip top ``anafi_lar`` at its pins and checks every output against a
reference model written from the specification. It runs in Verilator, one simulation per test, and each test
ends with ``BENCH PASS`` or with the list of its errors. The sign-off command builds and runs it on the RTL and on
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
     - a miss streak to fallback and re-acquisition, and a window entry rewritten while the tracker falls back
       to it (R9)
   * - ``shot_collisions``
     - a gate that opens while a readout runs, and a shot marker during a shot
   * - ``link``
     - every single stuck line (both polarities, all 32 lines) and every adjacent bridge (wired-AND, wired-OR,
       dominant) injected outside the chip, with the pattern started at a random phase (C2)
   * - ``bist``
     - memory BIST on all nine macros, and a restart by CONTROL bit 4 after the run
   * - ``bist_macros``
     - a stuck read bit in each of the nine macros in turn, planted by the memory models, with the BIST register
       expected to flag exactly that macro (section Faults)
   * - ``bist_restart``
     - a write of CONTROL bit 4 while the BIST runs, which must start it again, then the same write after the
       run. Counted from its write, the run that follows the cut must end exactly 4 cycles later than the one
       started from idle, because a start during a run first stops the march and then keeps the BIST ports
       released for two cycles
   * - ``resets``
     - each reset alone and both together at the minimum length, from a random state, in mid-traffic, in each
       cycle of a ring handshake, and an access in the first cycle after each reset (R5, C3). Then an ID read
       whose take is swept in ``adc_clk`` steps across the core reset release. The core leaves reset at the fourth
       ``adc_clk`` edge after ``rst_n`` rises (:doc:`interface`, section Core reset assertion), and a read taken
       at the third ``ring_clk`` edge after that or later must be executed, while one taken earlier must be
       refused
   * - ``modes``
     - entry to and exit from each ``test_mode`` value in the specified sequence, including scan to functional
       with shifted state (R7)
   * - ``ring``
     - register map, window staging, history reads, refusals and the ring's collisions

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

The draw left five survivors in run signoff-3. Three are now caught, and two cannot be told from the design at the
pins of a chip that is used as :doc:`interface` requires.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - verdict
   * - 3
     - ``~finish[1]`` stuck at 1 in the BIST trigger (``mbist``)
     - caught by ``bist_restart``. A start during a run then triggers one cycle earlier, with the BIST ports
       released for one cycle only
   * - 16
     - test enable of the BIST clock gate (``u_bist_gate``) stuck at 0
     - equivalent at the pins
   * - 26
     - fail flag of history 2 (bit 8 of the BIST fail flags) stuck at 0
     - caught by ``bist_macros``, which faults history 2 alone
   * - 91
     - first stage of the ring side's core reset synchronizer (``u_ring_if.u_core_reset.first``) never reset
     - caught by ``resets``. The ring side then sees the core's release one ``ring_clk`` edge early, and a read
       taken at the second edge after the release is executed
   * - 92
     - second stage of the shot marker synchronizer (``u_ingest.u_marker_sync.second``) never reset
     - equivalent at the pins

Mutant 16 changes the clock of the BIST registers only in scan mode, where the gate's enable is low and its test
enable is the only way to clock them. In scan mode the status pins carry ``scan_in``, and the BIST registers
hold their reset values apart from ``started`` and the compare pipeline, because no trigger can occur outside
memory BIST mode. Their done and fail outputs therefore read the same with the clock on or off. Every way out of
scan mode goes through a core reset, which clears the BIST registers. Only a change of ``test_mode`` from scan
to memory BIST with ``rst_n`` high, which the interface does not allow, would show the mutant (the BIST would
then start at once). The test enable is there for the scan chains, which exist only in the netlist, and the scan
shift check of the final netlist (``scan-sim-final``) clocks the BIST's flops through it.

Mutant 92 lets the marker synchronizer's second stage keep its value when the core reset asserts. Since
``adc_clk`` must run during every reset, the stage takes the cleared first stage at the next edge, while every
register that reads it (``marker_seen``, the start pulse, the shot flag and the ignored count) is still held in
reset. At the release both versions hold 0. In scan mode the marker reaches nothing, because shots are taken only
in functional mode. Only a core reset pulse in scan mode that no ``adc_clk`` edge sees, followed by a change of
``test_mode`` with ``rst_n`` high, would show it.

Mutant 26 hides a fault in history 2 from both the BIST register and ``st_bist_fail``. With working memories
every BIST run reads back what it wrote, so only a faulted macro can show it, and the bench may not reach inside
``dut`` to plant one. The memory models of the sign-off configuration plant it instead (section Faults).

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
     - Icarus, four states, every register and memory starting at X: after the functional reset sequence all 24
       outputs stay 0 or 1 for 200 ``adc_clk`` cycles
     - ``four-state-sim-fails`` ties the reset of ``ring_dout``'s register inactive
   * - ``clock-report``
     - ``adc_clk`` insertion from the pad at most 3.5 ns and skew at most 0.6 ns, at slow and at fast, with one
       corner loaded
     - ``clock-report-fails`` puts four delay cells ahead of one register clock
   * - ``check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design
     - ``check-floorplan-fails`` moves one macro

The four-state run compiles the kit's SRAM models in their functional branch, which treats an unknown enable as
no access, so an unknown macro pin cannot show there. It covers functional mode only, with no shot and no ring
traffic.

IR maps
-------

``scripts/ir_map.py`` draws each rail's static drop from the ir check's voltage file and lists the 20 worst
nodes. The sustained workload's map comes from the same configuration with the power window changed::

    signoff run signoff/anafi_lar.toml --only power,ir -D power_run=test=workload \
      -D power_from=workload_window_start_ns -D power_to=workload_window_end_ns --out build/signoff/sustained

Note that the sustained workload draws more power in all than the power virus (93.9 against 88.3 mW on the
next-1 layout) because it streams records into the 10 pF board loads. That power is in the pads, which the ir
check leaves out, so the power virus still sets the drop on the core rails.
