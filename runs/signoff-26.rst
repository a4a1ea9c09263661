signoff-26: release 2.3's final layout, SIGNOFF PASS
=====================================================

Commit bebc5ec's timing round ran on the routed database of runs signoff-20 to signoff-25, whose flow inputs up
to routing are unchanged. It held the cumulative antenna limit to 180 in its own session, repaired antennas until
no net was over it, extracted a copy of its database in a session of its own, and split the one net whose driver
has no stronger size. From its log (``7_eco.log``)::

    eco: cumulative antenna limit held to 180 on 7 layers in this session
    eco: 778 new or resized cells
    eco: 1424 nets to route again
    eco: antenna round 1: 98 violations, 152 diodes added
    eco: antenna round 2: 5 violations, 9 diodes added
    eco: antenna repair settled after 2 rounds: no net over the session's limit
    eco: eco_split_9011692 sg13g2_buf_4 splits _07253_ for _28236_/Y
    eco: eco_split_9011692 sg13g2_buf_4 -> sg13g2_buf_8 for _28237_/A
    eco: _31226_ sg13g2_a21oi_1 -> sg13g2_a21oi_2 for u_core.u_capture_ram_2.u_macro/A_MEN
    eco: limit round 1 on the extracted routes: 26 pins near a slew limit, 3 drivers changed
    eco: antenna repair settled after 0 rounds: no net over the session's limit
    eco: limit round 2 on the extracted routes: 23 pins near a slew limit, 0 drivers changed
    eco: every supply pin is connected
    eco: 3 spare cells locked again

The final DEF and netlist have the checksums ``dee2ee1d...`` and ``f7622373...``. A clean clone of commit bebc5ec
gave the same two files.

The run
-------

The whole sign-off ran in the working folder on 2026-12-28::

    signoff run signoff/anafi_lar.toml --record

It gave SIGNOFF PASS with 30 checks passed (frozen, rebuilt, levels and record not applicable), and its figures
are those that commit 9aa8331 wrote to ``runs/signoff.csv``. ``make pad-drc`` and ``make strict-antenna`` (no
marker) passed on its GDS. The other own checks were started with ``make -k`` on the same layout, and their log
was lost with the machine before it had been read in full; they ran again in run signoff-27 below.

The report folder of that run was on a machine that was later replaced. The same command ran again on
2026-12-28 and 2026-12-29 (run signoff-27) on the same layout, rebuilt with ``make layout`` from the committed
files at commit 9aa8331, whose flow inputs are those of bebc5ec: its final DEF and netlist have the same
checksums, ``--record`` left ``runs/signoff.csv`` unchanged, and the lines below come from that run's reports and
log. The own checks ran after it with ``make -k`` (all of ``make signoff``'s own checks but ``make pad-drc`` and
``make strict-antenna``, which ran on the same GDS in run release-7)::

    PASS  antenna      1 of 1 items passed, 480 s
    PASS  routing      5 of 5 items passed, 538 s
    PASS  electrical   37 of 37 items passed, 690 s
    PASS  clocks       29 of 29 items passed, 696 s
    PASS  slack        81 of 81 items passed, 712 s
    PASS  power        4 of 4 items passed, 765 s
    PASS  gatesim      24 of 24 items passed, 783 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  drc          3 of 3 items passed, 1370 s
    PASS  lvs          26 of 26 items passed, 1680 s
    PASS  faults       1 of 1 items passed, 211 s
    figures: ... cell_area_um2=6.0723e+05 wire_length_um=2.3504e+06 power_mw=90.03 period_ns=10
             setup_slack_ns=0.92386 hold_slack_ns=0.023428 timed_endpoints=59892 ...
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: frozen, rebuilt, levels, record

From its items::

    output_setup/func/slow_1p08V_125C  0.92386 ns, u_core.u_readout.data_register[6]$_DFF_PN0_/Q to out_data[6]
    setup/func/slow_1p08V_125C         1.533 ns, u_core.u_capture_ram_0.u_macro/A_DOUT[0] to u_core.u_capture_ram_0.read_register[0]$_DFF_P_/D
    hold/scan/fast_1p32V_m40C          0.023428 ns, u_core.u_mbist.address[7]$_DFFE_PN0P_/Q to u_core.u_history_ram_0.u_macro/A_BIST_ADDR[7]
    hold/func/fast_1p32V_m40C          0.090311 ns, u_core.u_config_regs.command_data[15]$_DFFE_PN0P_/Q to u_core.u_window_ram_1.u_macro/A_DIN[15]
    hold/func/slow_1p08V_125C          0.26467 ns, u_core.u_threshold_servo.g_filter[0].shot_noise_count[8]$_DFFE_PN0P_/Q to u_core.u_history_ram_0.u_macro/A_DIN[24]
    output_hold/func/fast_1p32V_m40C   0.63568 ns, u_core.u_readout.data_register[10]$_DFF_PN0_/Q to out_data[10]
    slew/func/slow_1p08V_125C          0 pins over
    fanout/func/slow_1p08V_125C        0 pins over; worst place9109/X 8 (at most 8)
    slew/func/typ_1p20V_25C (clocks)   117.97 ps (at most 150), spare_7_1_flop_0/CLK; 0 of 4448 pins over
    routing/rules                      0 violations
    drc/deck                           ran 591 KLayout rules, density
    lvs/top/anafi_lar                  compared 437644 instances, 33338 nets and 74 ports
    ir/drop/VDD                        0.30092 % (at most 1.6), 3.61 mV at ANTENNA_180 (1402.8, 1304.1)
    ir/drop/VSS                        0.245 % (at most 1.6), 2.94 mV at clkbuf_7_112__f_adc_clk_tap_out (1034.64, 952.17)
    coverage/lines, branches           99.668 %, 99.08 %
    mutants/all, control               29 of 30, 19 of 20

The worst hold path at fast, +0.023 ns, is the memory BIST's address into ``u_history_ram_0``'s BIST port, in the
bist and scan modes; in the functional and link modes the worst is +0.090 ns.

From the own checks::

    PASS utilization: 53.38% (cells 0.607 mm2 without 402139 fill, memories 1.291 mm2, core 3.557 mm2, routed bar 52.5 to 53.5%)
    PASS register distance: 4581 registers, worst u_core.u_config_regs.data_register\[13\]$_DFFE_PP_ at 241.3 um from a full group (limit 250 um), 0 beyond
    spare_check: all checks passed
    scan_shift_sim: chain 0: 1170 flops ... chain 1: 1170 flops ... chain 2: 1169 flops ... chain 3: 1170 flops
    four_state_sim:   func  PASS ... link  PASS ... bist  PASS ... scan  PASS
    func slow: adc_clk 4342 clock pins, insertion 2.388 to 2.753 ns, mean 2.589 ns, skew 0.364 ns, PASS
    func fast: adc_clk 4342 clock pins, insertion 1.010 to 1.242 ns, mean 1.135 ns, skew 0.232 ns, PASS
    slow: band 1.716 to 2.425 ns, limit 4.0 ns, PASS
    fast: band 0.750 to 1.039 ns, limit 4.0 ns, PASS
    PASS fill coupling: every bound is positive, the least +0.0174 ns
    io current: 16 passed, 0 failed

The clock report gives the same insertion and skew in every mode (``ring_clk`` 1.597 to 1.667 ns at slow, 0.657
to 0.706 ns at fast). The fill-coupling bound is least on hold at fast in the bist and scan modes (sign-off
+0.0234 ns less 0.0060 ns), and +0.686 ns for setup at slow in the functional mode. The negative run of every
own check failed as it must, and ``make pinout`` left ``doc/pinout.csv`` unchanged.

The sustained workload ran on the same layout::

    signoff run signoff/anafi_lar.toml --only power,ir -D power_run=test=workload \
      -D power_from=workload_window_start_ns -D power_to=workload_window_end_ns --out build/signoff/sustained

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=95.535

Its worst nodes are 2.89 mV (0.241%) on VDD and 2.53 mV (0.211%) on VSS, both at
``clkbuf_7_112__f_adc_clk_tap_out``. The maps and hot spots of both workloads are in ``runs/ir/`` under
``signoff-26``, and the pictures in ``runs/pictures/`` were drawn from this layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-24 (83fb433)
     - signoff-25 (09323f2)
     - signoff-26 (bebc5ec)
   * - checks run
     - parasitics, electrical, slack, clocks
     - all
     - all
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF FAIL (routing, drc, electrical)
     - SIGNOFF PASS
   * - slew at slow
     - 2 pins over, 2.534 ns against 2.507 ns
     - 0 pins over (a stale pending row failed)
     - 0 pins over
   * - setup slack, worst
     - +0.798 ns
     - +0.798 ns
     - +0.924 ns (``out_data[6]``), +1.533 ns register to register
   * - hold slack, fast
     - +0.023 ns
     - +0.023 ns
     - +0.023 ns
   * - router markers
     - not run
     - 9,476 minimum area, 2 spacing
     - 0
   * - DRC deck, LVS
     - not run
     - M2.a 2, M2.b 3; LVS clean
     - 0; LVS clean
   * - antenna ratio in the GDS (``make strict-antenna``)
     - not finished
     - 200.3 at ``_38349_/B`` against 200
     - no marker
   * - ``make pad-drc``
     - not finished
     - not run
     - pass
   * - power, power virus
     - not run
     - 90.03 mW
     - 90.03 mW
   * - IR drop, power virus, VDD / VSS
     - not run
     - passed (figures not kept)
     - 0.301% / 0.245%

What was not checked
--------------------

- The kit's extra DRC rules ran on the I/O row only (``make pad-drc``), not on the whole GDS.
- The timing round holds antennas to 180 by OpenROAD's measure; ``make strict-antenna`` found no marker on this
  GDS, but nothing bounds the difference between the two measures on a later layout.
- No hand-off timing views were written for this layout, and the delay from the ``adc_clk`` pin to the
  ``out_clk`` pin was not measured again.
- The fill-coupling bound, like sign-off, leaves out the typical corner and crosstalk.
