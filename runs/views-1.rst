views-1: hand-off views of the final layout
===========================================

The views were written from ``build/pd/results/ihp-sg13g2/anafi_lar/eco/6_final.odb`` and its GDS. That layout was
replaced while this work ran (database at 19:37, GDS at 19:46, the pad stub removal of commits c9dd210 and
49fbe91), and sign-off was started again on it at 19:46. That run (signoff-5) passed. Every figure below is from the new
layout unless it is marked as the earlier one. The stub removal changed one net's extraction and a few tenths of
a picosecond in the models, and no slack.

Run
---

The loop of the ``views`` target was run by hand from the repository root, one OpenROAD session per corner, with
``VIEW_DIR=build/h_views/views``, and the GDS was copied as the target does. The script and its logs are
``build/h_views/run_views.sh`` and ``build/h_views/logs/views/``. The machine was shared with the sign-off run, so the
times vary with its load.

.. list-table::
   :header-rows: 1

   * - script
     - layout
     - slow
     - typical
     - fast
     - total
   * - ``write_views.tcl`` as committed
     - earlier (18:44)
     - 41 s
     - 51 s
     - 37 s
     - 129 s
   * - ``write_views.tcl`` as changed
     - earlier (18:44)
     - 28 s
     - 40 s
     - 24 s
     - 92 s
   * - ``write_views.tcl`` as changed
     - final (19:37)
     - 34 s
     - 53 s
     - 34 s
     - 121 s


The committed script's output is kept in ``build/h_views/committed/`` and the earlier layout's in
``build/h_views/views_previous/``, both without their copy of the GDS.

Changes to scripts/write_views.tcl
----------------------------------

- One nominal SPEF. The three SPEF files of the committed script were the same extraction under three names (their
  bodies are identical). Every session now extracts and writes ``anafi_lar.spef``, and the three writes are
  identical apart from the header date. This body is also identical to sign-off's ``typ_1p20V_25C.spef``. Sign-off's
  slow and fast files carry the same body with ``C_UNIT`` 1.12 pF and 0.88 pF, so they scale capacitance only, by
  12%. No scaling was added to the views flow, and no sign-off file is copied, so the target needs no sign-off run.
- No driving cell on the clock ports. ``set_driving_cell`` is wrapped while the SDC is sourced so that it skips
  every clock source port (adc_clk and ring_clk, out_clk is an output), and is restored afterwards. OpenSTA has no
  command that removes a drive, and ``write_timing_model`` keeps input drives. The data inputs keep ``sg13g2_buf_4``.
- Each model's library is named ``anafi_lar_<corner>``, so that the three models can be loaded together. The cell
  stays ``anafi_lar``.

Effect of the driving cell on the models (changed minus committed, ns, earlier layout):

.. list-table::
   :header-rows: 1

   * - corner
     - clock tree path
     - clock to output
     - hold
     - setup
   * - slow
     - -0.245 to -0.363
     - -0.302
     - -0.299 to -0.302
     - +0.245 to +0.248
   * - typical
     - -0.151 to -0.234
     - -0.183
     - -0.183
     - +0.151
   * - fast
     - -0.097 to -0.174
     - -0.117
     - -0.116 to -0.117
     - +0.097


The out_clk arcs are unchanged. The committed models thus carried the board driver of adc_clk and ring_clk in every
clock arc, which a parent that times its own driver counts twice.

Files written
-------------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``anafi_lar.gds``
     - 151,866,864
   * - ``anafi_lar.lef``
     - 438,065
   * - ``anafi_lar.sdc``
     - 4,429
   * - ``anafi_lar.spef``
     - 40,210,596
   * - ``anafi_lar.v``
     - 17,922,496
   * - ``anafi_lar_slow.lib``
     - 49,910
   * - ``anafi_lar_typical.lib``
     - 49,841
   * - ``anafi_lar_fast.lib``
     - 49,839


The GDS is byte-identical to the eco ``6_final.gds``. The netlist holds 398,035 filler cells (``sg13g2_fill_1`` and
``sg13g2_fill_2``), which is why it is four times the size of ``6_final.v``.

Read-back
---------

``scripts/read_views.tcl`` was run by ``make views-check VIEWS_DIR=build/h_views/views
VIEWS_CHECK=build/h_views/views_check`` (86 s). It passed.

.. list-table::
   :header-rows: 1

   * - view
     - tool
     - what was read
   * - ``anafi_lar.lef``
     - OpenROAD ``read_lef`` after the kit's technology LEF
     - macro ``anafi_lar``, class BLOCK, 2,750.0 x 2,650.0 um, 70 signal and 4 supply pins
   * - ``anafi_lar_<corner>.lib``
     - OpenROAD ``read_liberty``
     - library ``anafi_lar_<corner>``, cell ``anafi_lar``, 74 pin bits, 107 arcs (41 setup, 37 hold, 25 clock-to-output, 2 min and 2 max clock tree path), the same at every corner
   * - ``anafi_lar.v``
     - OpenSTA ``read_verilog``, ``link_design``
     - linked, with black boxes for the bond pads, pad corners and pad fillers, which have no Liberty
   * - ``anafi_lar.spef``
     - OpenSTA ``read_spef``
     - 628 unannotated drivers, all of them ports, the pad pins of the output pads (nets to the ports) or the clock tree's dummy loads, which drive no net
   * - ``anafi_lar.sdc``
     - compared with ``constraints/anafi_lar.sdc``
     - identical, read through ``constraints/anafi_lar_func.sdc``


Every Liberty read gives two warnings (STA-1212, timing group from output port) for the out_clk pin, whose model
holds a clock-to-output arc related to out_clk itself.

Slack of functional mode
------------------------

The netlist was timed with the corner's standard-cell, I/O and SRAM Liberty files as ``write_views.tcl`` reads them,
``constraints/anafi_lar_func.sdc`` and propagated clocks. The worst slack includes output, recovery and removal
checks. Sign-off's figures are the worst of the ``checks.slack.items`` of its ``report.json`` for func at that
corner, which are the same as in its ``timing/func/<corner>/`` reports and in the stopped
run before it.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - netlist + ``anafi_lar.spef``
     - database + ``anafi_lar.spef``
     - netlist + sign-off's corner SPEF
     - sign-off
   * - slow
     - setup
     - 0.805
     - 0.805
     - 0.597
     - 0.5969
   * - slow
     - hold
     - 0.125
     - 0.125
     - 0.144
     - 0.1442
   * - fast
     - setup
     - 3.865
     - 3.865
     - 3.880
     - 3.8797
   * - fast
     - hold
     - 0.022
     - 0.022
     - 0.016
     - 0.0163


Per check, in ns (report.json item, netlist with ``anafi_lar.spef``, netlist with sign-off's corner SPEF):

.. list-table::
   :header-rows: 1

   * - item
     - slow: sign-off
     - nominal
     - sign-off SPEF
     - fast: sign-off
     - nominal
     - sign-off SPEF
   * - ``setup`` (register)
     - 1.4776
     - 1.49
     - 1.48
     - 3.9926
     - 4.00
     - 3.99
   * - ``output_setup``
     - 0.59692
     - 0.80
     - 0.60
     - 3.8797
     - 3.87
     - 3.88
   * - ``recovery``
     - 4.4961
     - 4.69
     - 4.50
     - 7.7028
     - 7.63
     - 7.70
   * - ``hold``
     - 0.14416
     - 0.12
     - 0.14
     - 0.016297
     - 0.02
     - 0.02
   * - ``output_hold``
     - 2.5065
     - 2.51
     - 2.51
     - 0.69237
     - 0.69
     - 0.69
   * - ``removal``
     - 0.82278
     - 0.80
     - 0.82
     - 0.28326
     - 0.29
     - 0.28


The worst endpoints are the same in every column: ``st_bist_done`` for setup at slow, ``out_data[0]`` for setup at
fast, and ``u_core.u_history_ram_1.u_macro/A_DIN[42]`` for hold at both corners. The views give 0.208 ns more setup slack at slow and 6 ps
more hold slack at fast than sign-off. The whole difference is the capacitance scaling of sign-off's corner SPEF
files. With those files in place of ``anafi_lar.spef`` the netlist gives sign-off's slack exactly. The libraries
differ too (sign-off reads the kit's I/O Liberty and a copy of the 512x64 SRAM Liberty with its ``max_capacitance``
unit corrected), but only in ``dont_use`` attributes, an analog pad cell and a limit, none of which times a path.

Negative runs
-------------

Each was run on a copy of the views in ``build/h_views/negative/`` and exited 1 with the line shown.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``anafi_lar_fast.lib`` missing
     - ``FAIL models: no view .../anafi_lar_fast.lib``
   * - ``anafi_lar_fast.lib`` cut short
     - ``FAIL models: ... cannot be read: STA-0164``
   * - one register output's D_NET removed from the SPEF
     - ``FAIL timing: the SPEF leaves 1 driven nets without parasitics``
   * - ``anafi_lar.sdc`` with setup uncertainty 0.2
     - ``FAIL timing: ... differs from constraints/anafi_lar.sdc``
   * - reference setup slack 0.700
     - ``FAIL timing: setup slack differs from the reference by +0.1047 ns (at most 0.001)``
   * - reference file missing
     - ``FAIL timing: no setup and hold slack in ...``
   * - ``VIEW_CHECK`` or ``VIEW_CORNER`` unset
     - Tcl error, exit status 1


Weaknesses
----------

- The single nominal SPEF leaves the slow model 0.2 ns optimistic on setup against sign-off, and the Liberty
  models inherit that. The views carry no corner RC.
- The data inputs keep the constraints' ``sg13g2_buf_4`` drive in the models, so their setup and hold arcs include a
  board driver that the parent will time again.
- The supply pins are plain inputs in the Liberty models, and out_clk has arcs related to itself, which the reader
  warns about.
- The models cover functional mode only.
- ``views-check`` compares the netlist with the database, which proves that the netlist and SPEF reproduce the
  layout's timing, but not that the timing agrees with sign-off. Sign-off's slack is compared by hand here.
- The netlist holds the filler cells.
- The GDS is only checked to be present. No layout tool reads it back.
