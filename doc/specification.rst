ANAFI-LAR specification
=======================

ANAFI-LAR is the receiver of an orbiter's laser altimeter. An external 8-bit ADC sends four samples per cycle on
a 32-bit bus with its forwarded clock ``adc_clk`` at 100 MHz, which is 400 MS/s. After each laser shot the chip
removes the background from every sample, runs N_FILTERS boxcar matched filters over every sample, servos each
filter's threshold to a false-alarm target, finds the echo inside a range gate, tracks the range from shot to
shot, captures the gate's raw samples and filter peaks in SRAM, and streams the shot record out between shots.
A serial register ring on its own 20 MHz clock configures it. The chip is built in IHP SG13G2 as one flat level,
``anafi_lar``, with a ring of 90 pads around the core ``anafi_core``.

The pins, registers, stream format and the outcome of every collision are given in :doc:`interface`.

Processing
----------

Words and shots
~~~~~~~~~~~~~~~

A word is the 32-bit value sampled on ``adc_data`` at one rising edge of ``adc_clk``. It holds four samples.
Samples are numbered continuously, n = 4w + s for sample s of word w.

A shot starts when a rising edge of ``shot_t0`` is accepted in functional mode with CONTROL bit 0 set. Word 0 of
the shot is the word sampled at the first ``adc_clk`` edge at which ``shot_t0`` is sampled high. The shot start is
the third ``adc_clk`` edge after the edge that samples word 0. The shot's settings and thresholds are taken at that
edge, and STATUS [31:16] and ``st_busy`` change with it. The shot number counts accepted shots from 0 after the
core reset and wraps from 65,535 to 0. Words of a shot are numbered from word 0. Before the shot's
word 0 the tracker has fixed the shot's gate start G and width W (section Range tracker). The gate holds words
G to G + W - 1. The first shot after a core reset must start at least 64 words after the reset's release.

Background removal
~~~~~~~~~~~~~~~~~~

The background is held as a mean M of the raw codes with six fraction bits (an unsigned value, code times 64).
Every sample, inside and outside the gate, has the held mean removed:

    x(n) = 64 c(n) - M

where c(n) is the 8-bit code. x is a signed 15-bit value with six fraction bits. M is 0 after the core reset.

The pre-gate window holds the 2^k samples of words G - 16 - 2^(k-2) to G - 17 of each shot, with k from the
BACKGROUND register. Their codes are summed, and the new mean is

    M = floor(64 sum / 2^k)

It replaces the held mean from word G - 16 on, so the widest filter sees only the new mean when the gate opens.
Words before G - 16, including the pre-gate window itself, still use the previous mean.

The six fraction bits are kept because a whole-number mean would offset a 64-wide sum by up to 32 codes, four
times the filter's noise at 1 LSB of ADC noise, and the servo moves only once per shot.

Filter bank
~~~~~~~~~~~

Filter f has width W_f = 2^(1 + floor(5f / (N_FILTERS - 1))) samples. With the planned six filters the widths are
2, 4, 8, 16, 32 and 64. Its output at sample n is the sum of the last W_f samples, rounded to whole codes:

    y_f(n) = floor((x(n) + x(n-1) + ... + x(n - W_f + 1) + 32) / 64)

y_f is a signed 15-bit value. Every filter produces an output at every sample, four per word. Samples from
before the core reset release count as zero, so outputs are defined 16 words after the release.

Threshold servo and detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each filter has a signed 16-bit threshold T_f, fixed for the duration of a shot. T_f is the servo's value, or
the value last written to its THRESHOLD register if that came later than the previous shot start. A sample
crosses when y_f(n) > T_f.

Outside the gates, the servo counts crossing samples as N_f (16 bits, saturating at 65,535). The count of a shot
covers every word after the previous shot's gate up to word G - 1, and for the first shot after a core reset the
words 0 to G - 1. Words after a gate are compared with the threshold of the shot that owns the gate, since the next
shot's threshold applies only from its start. Every sample outside the gates from the first shot's word 0 on therefore feeds some shot's count. After the gate, the threshold for the next shot is

- T_f + step if N_f is above the SERVO target,
- T_f - step if N_f is below it,
- T_f otherwise,

saturated to the signed 16-bit range.

Inside the gate, with gate sample i = 4c + s for sample s of gate word c, the detector keeps for each filter:

- detected: some sample of the gate crosses,
- leading edge: the first crossing i (4,095 with no crossing),
- peak: the largest y_f in the gate.

The best filter is the detected filter with the largest peak - T_f, the lowest f on a tie, and filter 0 when
no filter detected. The measured range
is R = 4G + leading edge of the best filter, in samples after the shot start.

After the gate, the history row of the shot (row = shot number modulo 512) receives N_f and T_f of every
filter.

Range tracker
~~~~~~~~~~~~~

The tracker keeps a range r and a rate v, both signed 32-bit with eight fraction bits, a miss count (8 bits,
saturating at 255) and a flag that tells whether it is tracking or in fallback. After the core reset it is in
fallback with r = v = 0 and no misses. alpha, beta, the miss limit, the gate width and the lead come from the
TRACKER and GATE registers. Products are full signed products shifted right arithmetically by 8 and kept to 32
bits. Sums, such as r + v and 256 R - p, are also kept to 32 bits, and they wrap.

After each shot, with p = r + v the prediction for that shot:

.. list-table::
   :header-rows: 1

   * - state
     - detection
     - update
   * - tracking
     - yes
     - e = 256 R - p, r = p + (alpha e >> 8), v = v + (beta e >> 8), misses = 0
   * - tracking
     - no
     - r = p, misses + 1, and fallback when misses reach the miss limit
   * - fallback
     - yes
     - r = 256 R, v = slope of the entry used for this shot, misses = 0, tracking if CONTROL bit 3 is set
   * - fallback
     - no
     - misses + 1

The gate of the next shot is formed at its start, from the tracker state and the settings taken at that start.
While tracking, G = floor((r + v) / 1024) - lead and W is the GATE register's width. In fallback, G and W are the
start and width of the window table entry for the next shot number modulo 1024, read when this update finishes.
The first shot after a core reset, shot 0, reads entry 0 at its own start instead, so the entry written after the
release is used. W is held to 1 to 1024. G is held to at least G_min = 24 + 2^(k-2) and at most 65,535 - W.

Capture and readout
~~~~~~~~~~~~~~~~~~~

With CONTROL bit 1 set, and no readout running when the gate opens, gate word c is written to address c of the
four capture macros: raw codes to capture 0, and the per-cycle peaks of filters 0 and 1, 2 and 3, 4 and 5 to
captures 1, 2 and 3 (the even filter in the low half). With CONTROL bit 2 set, the record is then streamed as
given in :doc:`interface`. The shortest shot period that lets every shot be read out is about
G + 9W + 80 words, since the readout takes 8W + 8 cycles and must end before the next gate opens.

Clipped gate flag
~~~~~~~~~~~~~~~~~

A register in the core flags each shot whose gate holds a raw code of 255. It is set from the raw codes and the
gate bit at the filter bank's side output, the stage that the capture word register takes, so it sees exactly the
words that capture writes. It clears at each shot start, and it reaches STATUS bit 6 and, through the readout's
header, beat 4 bit 14 of the record (:doc:`interface`, section Clipped gate). Release 1.2 added it to release
1.1's layout as an ECO. From release 2.0 it is part of the RTL and is placed, clocked and scan-ordered with the
other registers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - capture 0 to 3
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - one 128-bit write per gate word, read by the readout
   * - window 0 and 1
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - window table, written from the ring through a staging register, read by the tracker once per shot
   * - history 0 to 2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - one 192-bit write per shot, read from the ring

Every macro has ``A_DLY`` tied high. Its read data is registered next to its pins with no logic in between,
since the clock-to-output is 7.3 to 7.5 ns at the slow corner. ``A_BIST_EN`` changes only with ``A_MEN`` and
``A_BIST_MEN`` low for one cycle on each side.

Units
-----

Everything but the ring interface runs on ``adc_clk``. Every filter is evaluated on every sample and nothing
stalls inside a gate, so the datapath is a fixed pipeline with tags that travel with the data and no
back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``ingest``
     - pad registers of the ADC bus, shot marker detection, shot word count and tags, pre-gate sum and held mean,
       background removal, link check
   * - ``filter_bank``, ``boxcar_filter``
     - shared delay line of 68 samples, N_FILTERS boxcars with four outputs each per word
   * - ``threshold_servo``
     - thresholds, noise counts, threshold steps once per shot, history rows
   * - ``peak_detector``
     - per-word peak of each filter, running peak, peak position and leading edge inside the gate
   * - ``range_tracker``
     - best filter, alpha-beta update with one shared sequential multiplier, miss count, fallback, next gate
   * - ``capture``, ``readout``
     - capture writes and the gate-skip rule, the shot record stream and its 18 output registers
   * - ``ring_if``
     - ring shift register, held command and the ring side of the handshake (``ring_clk``)
   * - ``config_regs``
     - configuration and status registers, window staging, the core side of the handshake
   * - ``mbist``
     - March C- on all nine macros through their BIST ports
   * - ``anafi_core``, ``anafi_lar``
     - memories, memory arbitration, resets, clock mux, clock gates, status and scan outputs; the pad ring

Wrappers keep kit cells and macros out of the units: ``sram_1024x32``, ``sram_512x64``, ``clock_gate``
(sg13g2_slgcp_1), ``sync_2ff``, ``reset_sync``, ``clock_mux`` (``ring_clk``, or ``adc_clk`` in scan) and
``clock_forward`` (``out_clk``).

The two loops that must close in one cycle are each filter's running sum and each running-peak update. A boxcar
sum is kept as S(n) = S(n-1) + x(n) - x(n-W). The four differences of a word and their prefix sums are formed in
the stages before the loop, so the loop holds a single adder. The largest of a filter's four outputs in a word is
formed before the running-peak stage, so that loop holds one compare and a multiplexer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``adc_clk``
     - south-west corner pad
     - 10 ns
     - func, link, bist
   * - ``adc_clk``
     - same pad, scan shift
     - 40 ns
     - scan
   * - ``ring_clk``
     - north pad, asynchronous to ``adc_clk``
     - 50 ns
     - func, link, bist
   * - ``out_clk``
     - ``adc_clk`` through ``clock_forward`` to the east pad
     - 10 ns
     - func, link, bist

Uncertainty is 300 ps for setup and 50 ps for hold on every clock, at the slow corner (1.08 V, 125 C), with hold
also met at the fast corner (1.32 V, -40 C). Insertion delay from the ``adc_clk`` pad is at most 3.5 ns, and skew
at most 0.6 ns.

The ring command crosses to ``adc_clk`` as held data qualified by a synchronized request toggle, and its reply
comes back qualified by a synchronized acknowledge toggle. Each reset is also synchronized into the other domain,
in assertion as well as release, and clears both ends of the handshake, so a reset of one domain alone cannot leave
the toggles out of step. Each end is cleared at one edge of its own clock. The ring side keeps its held command
and request through a ring reset and clears them as it leaves reset, and the core takes no command from the edge
at which it sees the ring reset until that cleared request has crossed.
``shot_t0`` passes a ``sync_2ff``. In scan the ring registers take ``adc_clk`` through ``clock_mux``.

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - derivation
   * - sample rate
     - 4 samples per word at 100 MHz is 400 MS/s
   * - gate
     - 1,024 words of 4 samples fill one 1024x32 macro of raw codes, so a gate holds 4,096 samples
   * - capture word
     - 32 bits of raw codes and six 16-bit per-word peaks make 128 bits, one word in each of four macros
   * - filter output
     - 64 x 255 = 16,320 fits a signed 15-bit value
   * - running sum
     - with six fraction bits the 64-wide sum reaches 64 x 16,320 = 1,044,480, which fits 21 signed bits
   * - delay line
     - the widest filter needs 64 samples back from the last sample of a word, so 68 samples of 15 bits
   * - shot period
     - the readout of 8W + 8 beats must end before the next gate opens, about G + 9W + 80 words in all
   * - ADC input hold
     - insertion at the pad registers is about 3.2 ns at slow against a fixed 1.0 ns minimum input delay, so each
       bit needs about 2.3 ns of added delay at slow, which is about 1.2 ns at fast and leaves about 4 ns of setup
   * - stream output hold
     - the receiver needs no hold, but the data leaves its register as the forwarded clock leaves its buffer, so
       about 1.7 ns of delay follows each output register, which leaves about 2.7 ns of setup at slow
   * - IR budget
     - 2% of 1.2 V (24 mV) at 1.25 times the power-virus power is 19.2 mV (1.6%) at that power: 4 mV from the
       pads through the ring, 8 mV in the TopMetal grid, 7 mV in vias and rails
   * - core ring width
     - the capture macros draw about 20 mA, which runs up to 600 um along the ring. TopMetal1 at 0.021 ohm per
       square needs 30 um of rail to keep that to 4 mV

RTL freeze
----------

Release 2.0 is a respin. Its RTL is release 1.2's function, with the clipped gate flag in the RTL and the
interface unchanged, and N_FILTERS stays 6. Release 2.1 is release 2.0's RTL with four repairs, each for a failing
test: shot 0 reads its window entry at its start, RANGE changes once per update, both resets cross the ring
handshake synchronously, and a core reset keeps the last reply. Release 2.2 is release 2.1's RTL with one more
repair for a failing test: the ring side judges the acknowledge one ``ring_clk`` stage after the core reset, so
the order in which its two synchronizers see a core reset no longer decides a reply. This is the RTL freeze of
release 2.2: from here an RTL change needs a reason from a report, a review or a failing test.

Release 1.1's routed design held 31,081 standard cells (564,375 um2, without fill) and 1.291 mm2 of memories. At
53% utilization after routing that asks for a core of 3.50 mm2, which with the 1,850 um that the memory column
needs is 1,895 um wide. The die is set apart from the core: the south edge's pinout needs a die at least 2,730 um
wide, so the die stays at 2,750 x 2,650 um (aspect 1.04), and the core of 1,895 x 1,850 um sits inside it with
the spare width in the west gap (section Floorplan). Release 2.0 keeps this outline with its spare cells in
(section Spare cells).

Pinout
------

Each edge's order is fixed by the board that the chip replaces. Adjacent bus bits sit on adjacent pads, and each
edge's middle core supply pair is centred on that edge within 10 um, with the bus groups split around it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pads, in order
   * - west, south to north
     - ``adc_data[0..9]``, VDD, VSS (middle), ``adc_data[10..18]``, IOVDD, IOVSS
   * - south, west to east
     - ``adc_clk`` (next to the south-west corner), ``adc_data[19..29]``, VDD, VSS (middle), ``adc_data[30..31]``,
       VDD, VSS, IOVDD, IOVSS
   * - east, south to north
     - ``out_clk``, ``out_data[0..9]``, VDD, VSS (middle), ``out_data[10..15]``, ``out_valid``, ``out_last``, IOVDD,
       IOVSS
   * - north, west to east
     - ``ring_clk``, ``ring_din``, ``ring_frame``, ``ring_dout``, ``ring_rst_n``, ``rst_n``, ``shot_t0``, ``st_busy``,
       ``st_link_fault``, ``st_bist_done``, ``st_bist_fail``, VDD, VSS (middle), ``test_mode[1:0]``, ``scan_en``,
       ``scan_in[3:0]``, VDD, VSS, IOVDD, IOVSS

Inputs use sg13g2_IOPadIn. Outputs use sg13g2_IOPadOut16mA, whose transition into 10 pF is about 3.7 ns at the
slow corner, and ``out_clk`` uses sg13g2_IOPadOut30mA (about 2.5 ns). The 4 mA pad's 14 ns transition would not
fit the period. Supply pads never abut another pad, so an I/O filler separates each of them from its neighbour.

Floorplan
---------

The die is 2,750 x 2,650 um (aspect 1.04) and the core 1,925 x 1,850 um (3.56 mm2). The die and the core are
sized apart: the pad ring sets the die, and the cells and memories set the core.

The south edge sets the die's width. It carries ``adc_clk`` and eleven ADC bits west of its centred supply pair,
which with 80 um pads needs 960 um of pads and 320 um of corner west of the pair, so the die is at least 2,730 um
wide. The memory column sets the height at 1,792 um of macros and channels, in a core 1,850 um high (489 rows).

The core is sized for 53% utilization after routing: about 0.61 mm2 of standard cells after routing (including
the clock tree, the repair and hold buffers, the spare cells and the antenna diodes, about 2,000 of them at the
memories' pins, but not fill) and 1.291 mm2 of memories need 3.56 mm2, so the core is 1,925 um wide. Utilization is held to 53% within 0.5 points on the routed design. At
placement, before the tree and repair, the cells take about 0.50 mm2, so utilization reads about 51% there, and
a placed design is held to 51% within 1 point.

Between the die edge and the rows lie 140 um of seal ring and bond pad and the 180 um pad cells. On the north,
south and east sides an 80 um margin follows, which holds the core ring (5 um offset, two 30 um rails 5 um apart,
and 10 um to the pads). The west margin is 105 um: the 25 um that the die has beyond the core go there, between
the ADC pads and the core ring, where the ADC inputs already carry hold delay chains of about 2.4 ns at slow, so
longer pad wires cost no margin that is short. The east margin, which the stream outputs cross to their pads
against the forwarded clock, stays at 80 um. The core spans x = 425 to 2,350 um and y = 400 to 2,250 um.

Data flows from the south-west, where the ADC pads, the pad registers and the clock enter, to the east, where the
stream pads are. The macros stand in a column about 60 um in from the core's east edge and in a strip along the
north edge, with their pins (all on the bottom edge of each macro in R0) facing logic or a shared channel:

- north strip: history 0 (R0), west of the window pair,
- east column, north to south: window 0 and 1 side by side (R0), a 120 um channel, capture 0 and 1 (R0) and
  capture 2 and 3 (MX) face to face around a 120 um channel, a 40 um gap, and history 1 (R0) and history 2 (MX)
  face to face around a 120 um channel.

Channels are at least 40 um where no pins face them and 120 um where they do. Macros stay in R0 or MX, so that
their Metal4 supply pins run upright under the Metal5 straps. A 10 um placement halo surrounds every macro, and
gaps under 60 um are blocked. Every memory input, and every gate input on a memory output net, has an antenna diode
(``sg13g2_antennanp``) within 40 um, beyond the halo, since the routed database's abstract of a memory hides the
wire and the gates inside it from the flow's antenna check.

Power grid
----------

Twelve core supply pads feed a core ring of 30 um rails on TopMetal1 and TopMetal2. On the east and west edges
the ring runs on TopMetal1 and TopMetal2 stubs join it to the pads. On the north and south edges every pad gets
two 14 um stubs from its core supply rails: one on TopMetal2 to the outer rail, and one on TopMetal1, via-stacked
onto the inner rail, that passes under the outer one. Each stub joins its pad rail by TopVia2 cuts, except where
the pad covers the rail with TopMetal2 of its own: the vdd rail of ``sg13g2_IOPadVdd`` carries the pad's own
TopMetal2 and cuts, so the VDD stub ends flush on that TopMetal2 and takes no cut, which would overlap the pad's
(TV2.a, TV2.b). TopMetal1 straps (6 um,
pitch 100 um) run upright and TopMetal2 straps (10 um) across the core. Every second TopMetal2 strap, at a pitch
of 100 um, runs into the ring; between them a second set at the same pitch stops at the core edge, so that the
cell field has TopMetal2 at a pitch of 50 um. The added set halves the resistance across the field, where the
filter bank's running sums and the clock leaves draw most of the current more than 500 um from the nearest pad,
and it takes no Metal1 to Metal5 track, since it joins only TopMetal1. Standard cells take Metal1 rails. Over
each SRAM, Metal5 straps (2.4 um, pitch 16 um) cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins and join TopMetal1. No Metal5 strap runs over the cell rows, so Metal5 stays free for the capture bus.
TopMetal2 lines wider than 5 um keep 5 um from any parallel neighbour that runs beside them for over 50 um (the
kit's TM2.bR), which the floorplan check measures.

The clock tree's buffers are kept apart in placement, with at least 2 um of free row beside each, so that no run
of clock buffers shares a stretch of Metal1 rail where the grid is weakest.

Scan
----

Full scan uses four chains from ``scan_in[3:0]``, stitched by location after placement, with ``scan_out[3:0]``
on the four status pads in scan mode. The chains are balanced within one flop. The ring-domain registers sit
together at the end of one chain behind a lockup latch (sg13g2_dllrq_1), and a lockup latch also separates every
other change of clock branch along a chain. No chain ends on a synchronizer's first stage. The flops' scan enable
comes straight from the ``scan_en`` pin, so ``scan_en`` must be held low outside scan mode.

Spare cells
-----------

Release 2.0 carries spare cells, so that a late fix can be made in metal alone, with the base layers of the
release unchanged. The spares sit in groups of 18 logic cells and six tie cells each, laid out in a regular
pattern over the standard-cell area, and one more group sits beside the ring registers. A fix takes cells from
the nearest groups and rewires their pins in metal.

Group contents
~~~~~~~~~~~~~~

The mix follows the fixes that this design is likely to need. Release 1.2's clipped gate flag, a change of the
size that a later fix can have, took two scan flops with reset, an 8-input AND of each of four raw codes, an OR
of the four, a set and clear term for the flag, and a mux into a read path.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - reason
   * - sg13g2_sdfrbpq_1
     - 2
     - a new state bit or a retimed signal, with reset, in the same scan flop that every register uses
   * - sg13g2_nand2_1
     - 4
     - two-input terms, and wide AND and OR reductions as trees of NAND and NOR
   * - sg13g2_nor2_1
     - 4
     - as NAND, for the other polarity
   * - sg13g2_inv_1
     - 2
     - polarity of a term, an enable or a reset
   * - sg13g2_a21oi_1
     - 1
     - the set and clear term of a flag register, or a gated hold, in one cell
   * - sg13g2_o21ai_1
     - 1
     - as AOI, for the other polarity
   * - sg13g2_mux2_1
     - 2
     - a new source into a read path (a STATUS or record field), or a bypass
   * - sg13g2_xor2_1
     - 1
     - a polarity or compare fix, and parity
   * - sg13g2_buf_4
     - 1
     - a longer wire back to a far register, or a fanout split off a full net
   * - sg13g2_tielo
     - 5
     - the group's own low tie, at most seven inputs each
   * - sg13g2_tiehi
     - 1
     - the group's own high tie, for the flops' resets

Release 1.2's fix, mapped onto these kinds, needs about 22 NAND, 11 NOR, 3 AOI, 3 inverters, a mux and the two
flops. A group holds four NAND and four NOR, so such a fix draws on five or six groups, or uses the AOI, OAI and
mux cells of fewer groups as NAND and AND terms. A register in the filter field has about four groups within the
distance below, and a register near the macros can have only one or two, so a fix of that size there takes cells
from groups further off, over longer hops.

Ties and outputs
~~~~~~~~~~~~~~~~

Every input of a spare gate and each spare flop's D input is tied low, and each spare flop's ``RESET_B`` is tied
high. Each group has its own tie cells, and no tie net leaves its group, so a tie net is about 40 um long and a
fix that frees one input cuts no other group's tie. Every gate output is left open. A spare flop's Q drives only
the next scan cell's scan input.

Placement and distance
~~~~~~~~~~~~~~~~~~~~~~

The groups stand on a square pattern at a pitch of 240 um, centred on the core, eight by eight points. A group
occupies two rows, 43.2 um wide and 7.56 um high. Where a macro with its 12 um halo, or a blocked gap between
macros, covers a point, the group moves to the nearest free place within half a pitch (Manhattan), and where there
is none that point of the pattern has no group. The groups are placed after global placement and locked, and
detailed placement moves the other cells around them.

Every register lies within 250 um (Manhattan, centre to centre) of a full group. A fix's path runs from a
register to a group and back. A 250 um wire adds about 43 fF, which costs a drive 1 spare cell 0.27 to 0.53 ns at
the slow corner (``make spare-hop``), so a fix's own path of two hops and three gates stays under 3 ns of the
10 ns period. A gate spliced into an existing path needs that path to have about 1.1 ns of setup slack at slow
for its two hops, or the group's buffer drives the longer hop. The registers furthest from a group lie in the
cell field, near the centres of the pattern's cells, about 240 um from the nearest group.

Flops, clock and scan
~~~~~~~~~~~~~~~~~~~~~

A metal-only fix can add no clock buffer, so each spare flop is already a sink of the clock tree: the main
groups' flops hang on ``adc_clk`` and the tree builder balances them with the core's registers. They are scan
flops in the four chains, stitched by location with the rest, so a fix that uses a spare flop moves its D input
from the tie to its logic and takes Q, and the chip stays fully scanned with no change to the chains. The chains
carry the spare flops, so they are longer than release 1.2's by the spare flops' count.

Each group's two flops are stitched next to each other, flop 0 before flop 1, and never at the end of a chain,
so that no spare flop drives a scan output mux.

A fix that needs a reset moves the flop's ``RESET_B`` from the tie to the nearest core reset net that has a load
to spare under the fanout limit of 8, or behind the group's buffer. The core reset is asynchronous and timed by
recovery and removal, which the sign-off command checks after the fix.

A ``ring_clk`` fix uses the ring group, whose two flops hang on the ring clock behind the clock mux and sit in
the ring's part of its chain, behind the lockup latch, with the ring registers. Their resets must come from the
ring domain's own reset net (the ring reset synchronizer's output), never from the core reset, whose only
crossing into the ring domain is its own synchronizer. The ring domain has
no more than these two spare flops, so a ring fix that needs a third register, or one on ``out_clk``, is not a
metal-only fix.

Flow and sign-off
~~~~~~~~~~~~~~~~~

The spares are added after global placement, before the chains are stitched, with their places locked. The
gates and ties are also dont_touch, so no repair, resize, buffer removal or filler step takes, moves or deletes
one, and the timing round does not use them. The flops cannot be dont_touch, because the tree builder moves their
clock pins onto its leaf nets and repair buffers the chain nets into their scan inputs, which a dont_touch pin
refuses. No step resizes them in practice, and the spare-cell check holds their cell, pins and place on the final
database. The spares count as placed cells, so core utilization is held to 53% with them in. The
floorplan check gives utilization with and without them, and an own spare-cell check on the final database counts
each kind against this section, checks every tie and open output, and measures each register's distance to the
nearest full group. The sign-off command needs no entry for the spares.
