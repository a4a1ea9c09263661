signoff-19: release 2.2's final layout
======================================

The timing round of commit a538a1c ran again on the routed database of run signoff-18. It locked the two spare
flops that global route had left unlocked and changed nothing else: the final DEF differs from signoff-18's only
in their status, and the netlist is the same (checksum ``81b5448d...``)::

    eco: 405 drivers of long nets strengthened
    eco: 2 spare cells locked again

``make signoff SIGNOFF_ARGS=--record`` then ran the whole sign-off, renewed ``runs/signoff.csv`` (committed as
dff4149) and ran every own check with its negative runs::

    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check passed: the floorplan on the placed (51.07%) and routed (53.35%) database, the spare cells
(worst register 243.4 um from a full group), the scan shift through all four chains (1,170, 1,169, 1,170 and
1,170 flops), the four-state simulation in every mode, the clock report in every mode, the reset band (1.554 to
2.255 ns at slow), the pinout, the fill-coupling bound (least +0.042 ns), the IO supply estimate, the fill
time-out and the bench at four filters.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-17 (release 2.1)
     - signoff-19 (release 2.2)
   * - setup slack, every mode, slow
     - +0.258 ns (``st_busy``), +0.773 ns register to register
     - +0.751 ns (``st_link_fault``), +1.131 ns register to register
   * - hold slack, fast
     - +0.035 ns (scan, ``scan_en``), +0.093 ns in the other modes
     - +0.047 ns in every mode (a servo threshold into ``u_history_ram_2``)
   * - ``adc_clk`` insertion, slow / skew slow, fast
     - 2.248 to 2.672 ns / 0.424, 0.221 ns
     - 2.291 to 2.714 ns / 0.423, 0.218 ns
   * - core reset release band, slow
     - 1.576 to 2.271 ns
     - 1.554 to 2.255 ns
   * - power, power virus / sustained workload
     - 90.6 / 96.1 mW
     - 90.0 / 95.4 mW
   * - IR drop, power virus, VDD / VSS
     - 0.295% / 0.214%
     - 0.308% / 0.208%
   * - cells placed / area, utilization routed
     - 32,604 / 591,213 um2, 53.23%
     - 33,040 / 595,274 um2, 53.35%
   * - fill-coupling bound, setup at slow / least of all
     - -0.204 / -0.204 ns
     - +0.425 / +0.042 ns

The sustained workload's power and drop come from ``signoff run signoff/anafi_lar.toml --only power,ir -D
power_run=test=workload -D power_from=workload_window_start_ns -D power_to=workload_window_end_ns`` on the same
layout, and the maps and hot spots of both workloads are in ``runs/ir/`` under ``signoff-19``.

Order of the core reset and the cleared acknowledge
---------------------------------------------------

A one-off OpenSTA session on this layout, with sign-off's parasitics of each corner, no derating and the preset
and clear arcs enabled, timed the falling core reset from ``u_core.reset_register`` to the data input of the
ring side's ``u_core_reset`` and, through the clear of ``u_config_regs.acknowledge``, to the data input of
``u_acknowledge_sync``. Its script was not kept. Arrival after the same ``adc_clk`` edge, latest paths::

    slow  clear 46.60 ns   reset 43.17 ns
    fast  clear 42.64 ns   reset 41.36 ns

The reset reaches its synchronizer 3.4 ns (slow) and 1.3 ns (fast) before the cleared acknowledge reaches its
own, the earliest paths giving the same differences. The clear runs through seven size-1 placement buffers of
the reset tree. Release 2.2's RTL holds the handshake for any order within one ``ring_clk`` period, and no check
of the project holds this difference on later layouts.
