signoff-17: release 2.1's final layout
======================================

The timing round of commit 5f6fa6c repaired antennas until its own check found none, on the same routed database
as runs signoff-15 and signoff-16::

    eco: ring_release_mux copies _30802_ for u_core.u_ring_if.u_core_reset.first$_DFF_P_
    [INFO ANT-0002] Found 13 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.
    eco: no antenna violation after 2 rounds of repair

The working build and a clean clone with an empty ``HOME`` (run release-5) built the same final DEF and netlist
(checksums ``c5a1b79a...`` and ``aa3a5ad6...``). ``runs/signoff.csv`` was renewed from this layout with ``signoff
run signoff/anafi_lar.toml --record --only parasitics,bench,size,placement,routing,exceptions,slack,power,constrained``
and committed (b0d8f41). ``signoff run signoff/anafi_lar.toml`` in the working folder then gave::

    SIGNOFF PASS anafi_lar: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12 (release 2.0)
     - signoff-17 (release 2.1)
   * - setup slack, every mode, slow
     - +0.361 ns (``st_bist_done``)
     - +0.258 ns (``st_busy``), +0.773 ns register to register
   * - hold slack, fast
     - +0.079 ns
     - +0.035 ns (scan, ``scan_en``), +0.093 ns in the other modes
   * - ``adc_clk`` insertion, slow / skew slow, fast
     - 2.404 to 2.804 ns / 0.400, 0.267 ns
     - 2.248 to 2.672 ns / 0.424, 0.221 ns
   * - core reset release band, slow
     - 2.129 to 2.834 ns (asynchronous release)
     - 1.576 to 2.271 ns (data input of the synchronizer)
   * - power, power virus / sustained workload
     - 90.1 / 95.6 mW
     - 90.6 / 96.1 mW
   * - IR drop, power virus, VDD / VSS
     - 0.297% / 0.209%
     - 0.295% / 0.214%
   * - cells placed / area, utilization routed
     - 32,459 / 585,369 um2, 53.07%
     - 32,604 / 591,213 um2, 53.23%
   * - fill-coupling bound, setup at slow
     - -0.113 ns
     - -0.204 ns

Own checks
----------

``make -k`` of every own check on this layout, with each negative run, passed but the fill-coupling bound:
floorplan placed (51.03%) and routed (53.23%), spare cells (49 groups, worst register 240.3 um from a full group),
scan shift through all four chains (1,170, 1,169, 1,169 and 1,169 flops), four-state simulation in every mode,
clock report in every mode, reset band, pinout, IO supply estimate (at most 42.6 mA average and 344 mA peak on
the east pair), fill time-out and the bench at four filters. The reset band's negative run failed to fail with
three times the data cells' delay (3.528 ns), since the release path is now short, so it derates them five times
(4.824 ns, commit 9804d22).

The fill-coupling check failed as it did on release 2.0::

    func  slow   setup  +0.4901  +0.2477  -0.2425   -0.4127    0.4622   +0.2583  -0.2039
    func slow setup: worst endpoint change -0.4127 ns at u_core.u_config_regs.data_register[23]$_DFFE_PP_/D (+1.7959 to +1.3832 ns)

The largest loss is again on the configuration read multiplexer (run signoff-13 gives its cause), on a path with
1.8 ns of slack, and the bound sets it against ``st_busy``'s +0.258 ns. The row in ``signoff/pending`` carries the
new figures.

The sustained workload's power and drop come from ``signoff run signoff/anafi_lar.toml --only power,ir -D
power_run=test=workload -D power_from=workload_window_start_ns -D power_to=workload_window_end_ns``, and the maps
and hot spots of both workloads are in ``runs/ir/`` under ``signoff-17``. The kit's extra DRC rules did not run on
this GDS (run decks-4).
