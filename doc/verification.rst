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
   * - ``bist_restart``
     - a write of CONTROL bit 4 while the BIST runs, which must start it again
   * - ``resets``
     - each reset alone and both together at the minimum length, from a random state, in mid-traffic, in each
       cycle of a ring handshake, and an access in the first cycle after each reset (R5, C3)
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
``bist`` run must catch.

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
