views-3: hand-off views of release 1.2's ECO layout
===================================================

Commit: b50901f. Layout: that of run signoff-7 (the ECO clipped-1 on release 1.1's final database).

``make views`` now writes the views of the ECO layout (flow variant ``clipped``) with the sign-off command's
parasitics of each corner from the ECO configuration's run (``build/signoff/anafi_lar-clipped/parasitics``). It
was run from the repository root after signoff-7, and ``make views-check`` read the views back. Both exited 0::

    read_views: models, PASS
    slack database slow: setup 0.505 hold 0.281
    slack netlist slow: setup 0.505 hold 0.281
    slack database fast: setup 3.880 hold 0.080
    slack netlist fast: setup 3.880 hold 0.080

.. list-table::
   :header-rows: 1

   * - corner
     - netlist, setup / hold (ns)
     - sign-off signoff-7, setup / hold (ns)
   * - slow
     - +0.505 / +0.281
     - +0.505 / +0.281
   * - fast
     - +3.880 / +0.080
     - +3.880 / +0.080

The netlist with its corner's file gives the session's slack on the final database to 0.001 ns, and that slack
equals sign-off's in functional mode. The views cover functional mode only, as in views-2.
