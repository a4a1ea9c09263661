ANAFI-LAR integration guide
===========================

ANAFI-LAR is the receiver chip of an orbiter's laser altimeter, built in IHP SG13G2 as one flat die of
2,750 x 2,650 um with a ring of 90 pads around a core of 1,925 x 1,850 um. An external 8-bit ADC sends it four
samples per cycle of ``adc_clk`` (100 MHz, 400 MS/s). After each laser shot the chip finds the echo in a range
gate, tracks the range from shot to shot, and streams the shot record out on a forwarded clock between shots. A
register ring on its own 20 MHz clock configures it.

This guide is for you if you put the die in its package and on the instrument's board. The pins, registers and
stream format are given in the interface (:doc:`interface`), and the figures of each release in its release
notes (:doc:`release_notes`).

Release 2.3 changes the layout only: the pins, the pad ring, the registers and the stream are release 2.2's. The
figures below that name run signoff-26 were measured on release 2.3's final layout; a figure that names an
earlier run was not measured again on it.

Supplies and pads
-----------------

The core runs from VDD and the pad ring from IOVDD. All signal pads are 3.3 V I/O cells.

.. list-table::
   :header-rows: 1

   * - supply
     - pad cell
     - pads
     - nominal
     - corners
   * - VDD
     - sg13g2_IOPadVdd
     - 6
     - 1.2 V
     - 1.08 V (slow, 125 C) to 1.32 V (fast, -40 C)
   * - VSS
     - sg13g2_IOPadVss
     - 6
     - 0 V
     -
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - 4
     - 3.3 V
     - 3.0 V to 3.6 V
   * - IOVSS
     - sg13g2_IOPadIOVss
     - 4
     - 0 V
     -

Each edge has a VDD and VSS pair in its middle, and the south and north edges have a second pair. These twelve
pads feed a core ring of 30 um rails on TopMetal1 and TopMetal2. Every edge ends with an IOVDD and IOVSS pair.
The drop analysis feeds each core rail at all six of its pads, so bond every supply pad. An I/O filler separates
each supply pad from its neighbours.

.. list-table::
   :header-rows: 1

   * - pad cell
     - pins
     - count
   * - sg13g2_IOPadIn
     - every input
     - 46
   * - sg13g2_IOPadOut16mA
     - ``out_data[15:0]``, ``out_valid``, ``out_last``, ``ring_dout``, the four status outputs
     - 23
   * - sg13g2_IOPadOut30mA
     - ``out_clk``
     - 1

Every output is timed into a 10 pF board load. Into that load the 16 mA pad's transition is about 3.7 ns at the
slow corner and the 30 mA pad's about 2.5 ns. The pads' timing tables reach 15 pF for the 16 mA pad and 30 pF for
the 30 mA pad, but the margins in section Timing at the pins hold for 10 pF.

The output pads draw their current from IOVDD and IOVSS, whose rails pass through every pad cell around the ring
and are fed by the four pairs of supply pads. ``make io-current`` estimates each supply pad's current with every
output at its highest toggle rate into 10 pF: ``out_clk`` at 100 MHz, the stream at 50 MHz, and ``ring_dout`` and
the status outputs at the 12.5 MHz of scan shift, with the pads' own switching energy from their Liberty tables.
At the fast corner (3.6 V) the ring draws at most 45 mA in all. Most of it flows through the east pair beside the
stream, up to 43 mA on average, and 344 mA (IOVDD) or 383 mA (IOVSS) for the moment when every east output
switches at once. The kit rates the ring rails at 1.07 A (IOVDD) and 1.24 A (IOVSS) of average current, from
the current densities of the SG13G2 process specification (section Maximum Current Densities) over the rails'
narrowest cross-section. It gives no rating for the supply pads themselves, the bond wires or simultaneous
switching, so the peak figure is held against the rail's average rating only. Bond all eight IO supply pads and
place decoupling close to the east pair.

Pinout
~~~~~~

The pinout is in ``doc/pinout.csv``, one row per pad, edge by edge. Bond pad centres are given in um from the
die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``edge``
     - west, south, east or north
   * - ``order``
     - position on the edge, counted from the south on the west and east edges and from the west on the others
   * - ``signal``
     - pin or supply net
   * - ``pad_cell``
     - I/O cell
   * - ``direction``
     - input, output or supply
   * - ``drive``
     - 16 mA, 30 mA, or none
   * - ``bond_x_um``, ``bond_y_um``
     - bond pad centre

``make pinout`` writes the file from the final layout database with ``scripts/pinout.tcl`` and then checks it.
``make pinout-check`` checks the committed file alone. The check holds the order on each edge and the pad cells
to the specification (:doc:`specification`, section Pinout), and the directions to the interface's pin table. The
first line of the file names the database that it was written from, and for a release that must be the final
layout.

Power-up and configuration
--------------------------

Both resets assert asynchronously at the pins and are released inside the chip in the domain they clear.
``adc_clk`` and ``ring_clk`` must run during and after every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - at the nominal clocks
   * - ``rst_n`` (core)
     - 32 ``adc_clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer
     - 320 ns
   * - ``ring_rst_n`` (register ring)
     - 4 ``ring_clk`` cycles and 8 ``adc_clk`` cycles, whichever is longer
     - 200 ns

To start the chip:

1. Bring up the supplies with ``rst_n`` and ``ring_rst_n`` low, ``test_mode`` at 00 and ``scan_en`` low.
2. Start ``adc_clk`` and ``ring_clk``, and keep both resets low for at least their minimum times with both clocks
   running.
3. Release ``ring_rst_n`` and then ``rst_n``.
4. Over the register ring, write the window table for the first shots (word 0, then word 1 of each entry), then
   the BACKGROUND, GATE, SERVO and TRACKER registers and the initial thresholds, and write CONTROL last.
5. Send the first shot marker at least 64 ``adc_clk`` cycles after the release of ``rst_n``.

CONTROL comes out of reset at 0x0000_000F, with shots, capture, readout and the tracker enabled, so keep
``shot_t0`` low until the configuration is written. A command taken while the core is still in reset is refused.
Repeat any refused command, and after a refused window-table word repeat both words of that entry.

A reset of one domain alone leaves the other working. A core reset returns the configuration registers to their
reset values, so you must configure the chip again after it. The window table and the history keep their contents
through either reset.

Shots and readout
-----------------

Each rising edge of ``shot_t0`` starts a shot if none is in progress. The marker is asynchronous and must be at
least 3 ``adc_clk`` cycles wide. The record of a captured shot leaves the east pads one beat per ``out_clk``
cycle, 8 + 8W beats for a gate of W words, and the next gate must open after the record's last beat to be
captured. With the full 1,024-word gate that allows one captured shot about every 9,300 cycles (93 us). Shots
that come faster are still processed (servo, history, tracker) but are not captured, and the skipped-capture
counter in COUNTERS counts those with capture enabled, whether their readout is enabled or not.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period
     - drives
   * - ``adc_clk``
     - south edge, next to the south-west corner
     - 10 ns, or 40 ns in scan
     - everything but the register ring, and the ring too in scan
   * - ``ring_clk``
     - north edge, asynchronous to ``adc_clk``
     - 50 ns
     - the register ring outside scan
   * - ``out_clk``
     - east edge, output (sg13g2_IOPadOut30mA)
     - that of ``adc_clk``
     - the stream receiver on the board

``out_clk`` is ``adc_clk`` forwarded through the chip, and it runs whenever ``adc_clk`` runs. The stream outputs
are timed against ``out_clk`` at its pin, so the chip's clock insertion does not enter your receiver's budget.
Every clock has 300 ps of setup uncertainty and 50 ps of hold uncertainty.

The limits on ``adc_clk`` are 3.5 ns of insertion from the pad and 0.6 ns of skew at the registers, at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). ``make clock-report`` holds the final layout to them in
every mode at both corners, with one corner loaded in each session and sign-off's parasitics of that corner. The
figures below come from the clock report on release 2.3's layout with the parasitics of its sign-off (run
signoff-26), and the ``adc_clk`` figures hold in every mode. The delay to ``out_clk`` was measured on release
1.1's layout (run signoff-5) and not again.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - ``adc_clk`` insertion from the pad, earliest to latest register
     - 2.388 to 2.753 ns
     - 1.010 to 1.242 ns
     - 3.5 ns
   * - ``adc_clk`` skew at the registers
     - 0.364 ns
     - 0.232 ns
     - 0.6 ns
   * - ``ring_clk`` insertion from the pad, earliest to latest register
     - 1.597 to 1.667 ns
     - 0.657 to 0.706 ns
     -
   * - delay from the ``adc_clk`` pin to the ``out_clk`` pin
     - 7.157 ns into 10 pF
     - 3.187 ns into 10 pF
     -

Timing at the pins
------------------

The constraints (``constraints/anafi_lar.sdc``) and the sign-off limits give every interface a budget at the
pins. An input delay says when the board's signal may change after the clock edge at the chip's pin, and an
output delay gives the receiver's setup (maximum) and hold (minimum, negated) at its pins.

.. list-table::
   :header-rows: 1

   * - pins
     - clock at the pins
     - delay, min / max
     - modes
   * - ``adc_data[31:0]``
     - ``adc_clk`` rising
     - input, 1.0 / 4.5 ns
     - all
   * - ``out_data[15:0]``, ``out_valid``, ``out_last``
     - ``out_clk`` rising
     - output, 0.0 / 4.0 ns
     - all
   * - ``ring_din``, ``ring_frame``
     - ``ring_clk`` rising
     - input, 0.0 / 25.0 ns
     - functional, link check, memory BIST
   * - ``ring_dout``
     - ``ring_clk`` rising
     - output, 0.0 / 25.0 ns
     - functional, link check, memory BIST
   * - ``ring_din``, ``ring_frame``, ``ring_dout``
     - ``adc_clk`` rising
     - input and output, 0.0 / 10.0 ns
     - scan
   * - ``st_busy``, ``st_link_fault``, ``st_bist_done``, ``st_bist_fail``
     - ``adc_clk`` rising
     - output, 0.0 / 0.0 ns
     - functional, link check, memory BIST
   * - ``scan_out[3:0]`` on the status pads
     - ``adc_clk`` rising
     - output, 0.0 / 10.0 ns
     - scan
   * - ``scan_in[3:0]``, ``scan_en``
     - ``adc_clk`` rising
     - input, 0.0 / 10.0 ns
     - scan
   * - ``scan_in[3:0]``
     - ``adc_clk`` rising
     - input, 0.0 / 2.5 ns
     - functional, link check, memory BIST
   * - ``shot_t0``, ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, pad to synchronizer at most 10 ns
     - all

The ADC's data may change from 1.0 ns to 4.5 ns after each rising edge of ``adc_clk`` and must be stable for the
rest of the cycle. The stream receiver samples on the rising edge of ``out_clk`` and needs 4.0 ns of setup and no
hold. The ring gives the host half of the ``ring_clk`` period each way. The status outputs are timed to settle
within one ``adc_clk`` cycle with no margin left for a board register, so treat them as levels.

The budgets assume a board driver like sg13g2_buf_4 on every input, clocks included, and 10 pF on every output.
The margins below were measured on release 1.1 (``adc_data``, run signoff-6) and release 1.2 (the stream,
run signoff-7) and not apart on release 2.3, whose worst stream hold at fast is +0.636 ns (``out_data[10]``, run
signoff-26) and whose worst output setup at slow is +0.924 ns (``out_data[6]``).

.. list-table::
   :header-rows: 1

   * - interface
     - setup, slow
     - hold, fast
   * - ``adc_data`` into the pad registers
     - +2.791 ns
     - +1.055 ns
   * - stream outputs at the receiver
     - +1.255 ns
     - +0.692 ns

A heavier load or a slower driver than the model takes from these margins, and so does any skew between the
``out_clk`` and ``out_data`` traces on the board.

Test modes
----------

``test_mode[1:0]`` selects the mode.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - mode
     - what runs
   * - 00
     - functional
     - shots, servo, tracker, capture, readout, register ring
   * - 01
     - link check
     - link check on ``adc_data`` and the register ring. Shots are ignored
   * - 10
     - memory BIST
     - March C- on all nine macros, and the register ring (configuration registers only). Shots are ignored
   * - 11
     - scan
     - four scan chains, ``scan_en`` high to shift and low to capture

``test_mode`` is static. To change it:

1. Hold ``rst_n`` and ``ring_rst_n`` low.
2. Change ``test_mode``.
3. Keep ``ring_rst_n`` low for at least two more ``ring_clk`` cycles, and both resets for their minimum times.
4. Release ``ring_rst_n`` and then ``rst_n``.

A change made in any other way leaves the chip in an unspecified state until both resets have been applied
again. Hold ``scan_en`` low in every mode but scan, because it drives the flops' scan enable directly.

Scan
~~~~

Full scan uses four chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and in scan mode the status
pads carry ``scan_out[3:0]``.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output pad
   * - 0
     - ``scan_in[0]``
     - ``st_busy``
   * - 1
     - ``scan_in[1]``
     - ``st_link_fault``
   * - 2
     - ``scan_in[2]``
     - ``st_bist_done``
   * - 3
     - ``scan_in[3]``
     - ``st_bist_fail``

The chains are balanced within one flop and hold 1,160, 1,160, 1,159 and 1,160 flops, the 98 spare flops
among them. ``make scan-sim-final`` traces
every chain from its ``scan_in`` pad in the final layout and prints its length and first flop. The ring-domain
registers sit together at the end of one chain behind a lockup latch, and lockup latches also separate the other
changes of clock branch along the chains.

Shift runs at up to 25 MHz (a 40 ns ``adc_clk`` period). In scan mode the ring registers take ``adc_clk``, every
clock gate is open, and both resets come straight from their pins, so a reset pulse clears the flops at once.
Keep both resets high while you shift, and change ``scan_en`` only with ``adc_clk`` stopped and both resets high.
To leave scan mode, follow the sequence above. No ring command is executed because of register contents left by
a shift.

Memory BIST
~~~~~~~~~~~

In memory BIST mode the BIST starts on the first cycle after the release of ``rst_n``. It runs March C- on all
nine macros in parallel through their BIST ports. ``st_bist_done`` rises 10,245 ``adc_clk`` cycles (102.45 us)
after the core leaves reset, and ``st_bist_fail`` rises with it if any read differed. To run it again, write
1 to CONTROL bit 4. The BIST register gives the result of each macro.

.. list-table::
   :header-rows: 1

   * - BIST register bit
     - macro
   * - 0 to 3
     - capture 0 to 3 (RM_IHPSG13_1P_1024x32_c2_bm_bist)
   * - 4, 5
     - window 0 and 1 (RM_IHPSG13_1P_1024x32_c2_bm_bist)
   * - 6 to 8
     - history 0 to 2 (RM_IHPSG13_1P_512x64_c2_bm_bist)
   * - 16
     - done

A set bit from 0 to 8 marks a macro that failed. The ring reaches the configuration registers in this mode and
refuses the window table and the history. The commands below read the result and restart the BIST. The reply to
a command leaves ``ring_dout`` during the next frame, and frames must be at least 8 ``ring_clk`` cycles apart.

.. list-table::
   :header-rows: 1

   * - command
     - ring word
   * - read BIST (0x14)
     - 0x8014_0000_0000_0000
   * - read STATUS (0x10)
     - 0x8010_0000_0000_0000
   * - write CONTROL (0x01) with bit 4 set and bits 0 to 3 at their reset values
     - 0x4001_0000_0000_001F

Link check
~~~~~~~~~~

In link check mode the ADC must send its 33-word walking-one sequence over and over, in a fixed order. The
sequence holds an all-zero word and one word for each line with only that line high. The chip needs no start
marker, since any 33 consecutive words hold every pattern once. From the release of ``rst_n`` it judges
every block of 33 consecutive words and flags lines that are stuck at 0, stuck at 1, or bridged to their
neighbour (section Link check of the interface). ``st_link_fault`` is high while any flag of the last judged block
is set, and LINK_STUCK0 (0x11), LINK_STUCK1 (0x12) and LINK_BRIDGE (0x13) give the lines. A wired-AND bridge shows
as both lines stuck at 0.

Power-virus stimulus
--------------------

The sign-off's power and drop figures come from the power virus, and it is handed over so that you can repeat
them with your own tools. It has two parts, the ADC words in ``tests/cases/power_virus.hex`` and the testbench's
``power_virus`` run that plays them.

The file holds 4,096 words of four random full-scale codes each, sample 0 in the low byte. It is written by its
generator, whose command is named in the file's first line, and is not edited by hand::

    python3 tests/cases/power_virus.py --seed 1 --output tests/cases/power_virus.hex

Rerun the generator after a change to it and commit both.

The run plays the words on ``adc_data`` in a loop. It programs window entry 0 with a 1,024-word gate at word 100,
sets every filter's threshold to -32,768 so that every filter crosses, and fires one captured shot. The capture
memories then take a write in every cycle of the gate. The power is taken over that gate, and the bench prints its
bounds as FIGURE lines::

    FIGURE pv_window_start_ns 38985
    FIGURE pv_window_end_ns 49225

The run ends with ``BENCH PASS`` and stays under 50,000 cycles.

To replay it on the netlist, compile the final netlist with the kit's Verilog models of the standard cells, I/O
pads and SRAM macros, together with ``tb/anafi_model.sv`` and ``tb/anafi_lar_tb.sv`` (include folder ``tb``,
timescale 1ns/1ps). Run it from the repository's root with ``+test=power_virus``, because the bench opens the
stimulus file by its relative path, and record the activity between the two printed times. The project's own
replay is the sign-off command's power and ir checks, which run the bench on the final netlist, take power at the
typical corner with extracted parasitics, and solve the static drop of each core rail at that power::

    signoff run signoff/anafi_lar.toml --only power,ir --out build/signoff/power_virus

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - of it in the pads
     - VDD drop
     - VSS drop
   * - power virus
     - 90.0 mW
     - 16.0 mW
     - 3.61 mV (0.301%)
     - 2.94 mV (0.245%)
   * - sustained workload
     - 95.5 mW
     - 42.6 mW
     - 2.89 mV (0.241%)
     - 2.53 mV (0.211%)

The figures are from run signoff-26 (both workloads), on release 2.3's final layout. The limit on the drop is 1.6% of 1.2 V at the power-virus
power, which is 2% at 1.25 times that power. The sustained workload (``+test=workload``, shots 1 to 11) can draw
more power in all than the power virus, because it streams records into the 10 pF board loads. That power is in the
pads, which the drop analysis leaves out, so the power virus still sets the drop on the core rails. The sign-off
command that gives the sustained workload's figures is in the verification page (:doc:`verification`, section IR
maps).

IR maps
-------

``runs/ir/`` holds a map of the static drop for each core rail and workload, drawn by ``scripts/ir_map.py`` from
the ir check's voltage and current files. The files of a run are named after the run and the workload.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``RUN_WORKLOAD_NET.png``
     - drop of rail NET (VDD or VSS) over the die
   * - ``RUN_WORKLOAD_NET_worst.csv``
     - the rail's 20 worst nodes
   * - ``RUN_WORKLOAD_summary.txt``
     - worst and mean drop, largest segment current, and the drop at each feeding pad, per rail

WORKLOAD is ``power_virus`` or ``workload``, and for release 2.3 RUN is signoff-26 (signoff-19 for release 2.2, signoff-17 for release 2.1,
signoff-12 for release 2.0, signoff-7 for release 1.2,
signoff-6 for release 1.1 and signoff-5 for release 1.0). To draw them again after a sign-off run:

.. code-block:: sh

    python3 scripts/ir_map.py build/signoff/anafi_lar/ir --out runs/ir --name RUN_power_virus
    python3 scripts/ir_map.py build/signoff/sustained/ir --out runs/ir --name RUN_workload

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views/``. The final layout is the routed
database after its timing round (``flow/eco.tcl``, flow variant ``eco``), with the kit's seal ring and the
project's density fill added to its GDS. Run ``make signoff`` first, since the views take the sign-off command's
parasitics of the same layout.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``anafi_lar.gds``
     - the sealed and filled layout
   * - ``anafi_lar.lef``
     - abstract of the die
   * - ``anafi_lar_MODE_CORNER.lib``
     - timing model of each mode (``func``, ``link``, ``bist``, ``scan``) at each corner (``slow``, ``typical``,
       ``fast``), twelve in all, each a library of its file's name with the cell ``anafi_lar``
   * - ``anafi_lar.v``
     - netlist of the final layout, with the filler cells
   * - ``anafi_lar_slow.spef``, ``anafi_lar_typical.spef``, ``anafi_lar_fast.spef``
     - parasitics of every signal net, one per corner: the sign-off command's own (maximum RC at slow, nominal at
       typical, minimum RC at fast)
   * - ``anafi_lar.sdc``
     - the shared constraints

Each mode and corner is written by ``scripts/write_views.tcl`` in an OpenROAD session of its own, with only that
corner's libraries loaded, because a session with several corners would give every view the slow corner's
clock-to-output. The session reads the final database, the mode's constraints and the corner's parasitics from
the sign-off run of the same layout (``build/signoff/anafi_lar/parasitics/``), and writes the Liberty model with
propagated clocks. The functional session of each corner copies that corner's parasitics into the views, and the
functional typical session also writes the netlist, the LEF and the SDC. The scan models are timed at the 40 ns
shift period and have ``scan_en`` arcs, which the other modes' models lack. Run ``make signoff`` first: a session stops when the file is missing or partly annotates any driver, which a
file of another layout does.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - I/O pads
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.2 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.2 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C

The kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C.

Parasitics
~~~~~~~~~~

The kit's extraction rules hold one RC model. Sign-off times the slow corner with the wire capacitance raised by
12% and the fast corner with it lowered by 12%, on the same extraction, and the views carry those three files, so
each corner's Liberty model and SPEF are those that signed the layout off. Up to release 1.0 a single nominal SPEF
was delivered, which gave 0.2 ns more setup slack at the slow corner than sign-off (run views-1).

Timing model
~~~~~~~~~~~~

Each model is written from its mode's constraints (``constraints/anafi_lar_MODE.sdc``) with no driving cell on
``adc_clk`` and ``ring_clk``. The model generator keeps input drives, so a driving cell on a clock port would add
the board driver's delay to the clock latency behind every arc, and your own timing of the board driver would
count it twice. The data inputs keep the constraints' ``sg13g2_buf_4`` driver. The supply pins appear in the
models as plain inputs without arcs.

``anafi_lar.sdc`` is ``constraints/anafi_lar.sdc`` as committed. Read alone it gives the flow's constraints, with
``test_mode`` free. To time one mode, set ``anafi_mode`` to ``func``, ``link``, ``bist`` or ``scan`` before you
source it, as the mode files in ``constraints/`` do.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads every view back with the tool that uses it (``scripts/read_views.tcl``):

- OpenROAD reads the LEF on the kit's technology LEF and all twelve Liberty models. The LEF must hold the macro
  ``anafi_lar``, and each model must hold the cell with as many pins as the LEF, with setup, hold and
  clock-to-output arcs, its corner's voltage and temperature, and ``scan_en`` arcs in the scan models only.
- OpenSTA reads the netlist with the slow and then the fast libraries, each mode's constraints and that corner's
  SPEF, with propagated clocks. Every driven net must carry parasitics, except the pad nets to the
  ports and the outputs of the clock tree's dummy loads, which have no wire. ``anafi_lar.sdc`` must equal
  ``constraints/anafi_lar.sdc``.
- The same timing session is run on the final database with the same SPEF. The worst setup and hold slack of the
  netlist, output and recovery and removal checks included, must match the database's within
  ``VIEWS_TOLERANCE`` (0.001 ns).

The target fails on any view that is missing, empty or cannot be read. Set ``VIEWS_DIR`` to check views written
elsewhere. ``make views-check-fails`` swaps the scan model at fast for the slow one and the slow SPEF for the fast
one, and both must be found.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, link, bist
     - +0.361 ns
     - +0.289 ns
     - +3.773 ns
     - +0.079 ns
   * - scan
     - +4.106 ns
     - +0.289 ns
     - +7.825 ns
     - +0.079 ns

The figures are from run views-4 on the layout of run signoff-12. In every mode and corner the netlist with its
corner's SPEF gave the final database's slack to the fourth decimal, which is sign-off's.

What was not analysed
---------------------

- IOVDD and IOVSS are not analysed for drop. The drop analysis covers VDD and VSS only and leaves out the pads'
  own current, and the IO supply estimate (section Supplies and pads) gives currents only.
- Current density in the supply grid is not judged.
- The order in which VDD and IOVDD come up, and the pads' state while only one of them is present, were not
  analysed.
- The kit's extra DRC rules (latch-up and the like) are left out of every sign-off run, as a release leaves them
  out above 10,000 cells. They ran apart on release 2.2's final GDS and found no marker (run decks-5). On
  release 2.3 they ran on the I/O row only (``make pad-drc``), not on the whole GDS.
- The fill is added after extraction, so its coupling capacitance is not in sign-off's timing or in the SPEF view
  (the verification page, section Fill coupling, gives its bound).
- The timing round repairs with margins against wires that it only estimates for the cells it changes. The last
  hold slack at the fast corner is +0.023 ns in the bist and scan modes and +0.090 ns in the others, against the
  round's 0.1 ns margin (run signoff-26).
- The stream output routes on the die are not length-matched. Their margins are given in section Timing at the
  pins.
- The four-state simulation of the final netlist runs without shots or ring traffic, and the kit's SRAM models
  cannot show an unknown at a macro pin.
- No test shows the per-macro flags of the BIST register. The planted fault sticks a bit in all six 1024x32
  macros at once, so it shows only that ``st_bist_fail`` rises (:doc:`verification`, section Faults).
- No test patterns or scan fault coverage are delivered. The scan shift simulation shows shift, capture and
  unload through every chain and the exit to functional mode.
