views-2: hand-off views with sign-off's parasitics of each corner
==================================================================

Commit of the change: the one that adds this record. Layout: that of run signoff-6 (timing round eco-14).

Change
------

Up to views-1 every corner's timing model was written on one nominal extraction, so the slow model read 0.208 ns
more setup slack than sign-off. ``make views`` now gives each corner's session the sign-off command's own
parasitics of that corner, which its run of the same layout leaves in ``build/signoff/anafi_lar/parasitics``
(maximum RC at slow, minimum at fast, nominal at typical). The session refuses a file that partly annotates any
driver, as one of another layout does, and copies the file it used into the views as ``anafi_lar_slow.spef``,
``anafi_lar_typical.spef`` and ``anafi_lar_fast.spef``, in place of the single ``anafi_lar.spef``.
``make views-check`` reads each corner's netlist with that corner's file. The target therefore needs a sign-off run
of the same layout first (``make signoff``).

Run
---

``make views`` (1 min 49 s) and ``make views-check`` (1 min 14 s), from the repository root on the layout of
signoff-6, after that run. Both exited 0::

    Liberty slow: cell anafi_lar, 74 pins, 107 arcs (2 min clock tree path, 2 max clock tree path, 25 Reg Clk to Q, 37 hold, 41 setup)
    read_views: models, PASS
    slack database slow: setup 0.505 hold 0.281
    slack netlist slow: setup 0.505 hold 0.281
    slack database fast: setup 3.880 hold 0.080
    slack netlist fast: setup 3.880 hold 0.080

.. list-table::
   :header-rows: 1

   * - corner
     - netlist, setup / hold (ns)
     - sign-off signoff-6, setup / hold (ns)
   * - slow
     - +0.505 / +0.281
     - +0.505 / +0.281
   * - fast
     - +3.880 / +0.080
     - +3.880 / +0.080

The netlist and its corner file now give sign-off's slack in functional mode, where views-1 with the nominal file
read +0.805 / +0.125 ns at slow on the earlier layout.

Negative run
------------

``scripts/write_views.tcl`` was given the slow file of the routed database before the timing round (from
``make eco``'s partial sign-off run), whose netlist lacks the round's buffers. It stopped with exit code 1::

    write_views: build/signoff/eco_parasitics/parasitics/slow_1p08V_125C.spef is not of this layout: Found 724 unannotated drivers.

Not done
--------

- The models still cover functional mode only.
- The fill's coupling is not in the parasitics (the verification page, section Fill coupling, bounds it).
- 628 drivers have no parasitics in any corner's file: 558 inverters and buffers whose outputs drive nothing, the
  46 input ports and the 24 output pads (a separate session on the same files; the views check accepts only such
  drivers).
