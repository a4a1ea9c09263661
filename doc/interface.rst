ANAFI-LAR interface
===================

This page gives what you see at the pins of ``anafi_lar`` and in its registers. The processing behind it is
described in the specification (:doc:`specification`), section Processing. Every figure that a test needs is
given here once.

Pins
----

All signal pads are 3.3 V IO cells. Outputs drive a 10 pF board load. Bits of a bus are numbered from 0, and
bit 0 is the least significant.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - pin
     - dir
     - clock
     - function
   * - ``adc_clk``
     - in
     - own
     - ADC word clock, 100 MHz, forwarded by the ADC with the data
   * - ``adc_data[31:0]``
     - in
     - adc_clk
     - four 8-bit unsigned codes per word. Sample s of the word (s = 0 is the earliest) is on bits 8s+7 to 8s
   * - ``shot_t0``
     - in
     - none
     - laser fire marker, asynchronous, active high, at least 3 adc_clk cycles wide
   * - ``rst_n``
     - in
     - none
     - core reset, active low
   * - ``ring_clk``
     - in
     - own
     - register ring clock, 20 MHz, asynchronous to adc_clk
   * - ``ring_din``
     - in
     - ring_clk
     - ring command bits, sampled on the rising edge
   * - ``ring_frame``
     - in
     - ring_clk
     - high while a frame is shifted
   * - ``ring_dout``
     - out
     - ring_clk
     - ring reply bits, change after the rising edge
   * - ``ring_rst_n``
     - in
     - none
     - ring reset, active low
   * - ``out_clk``
     - out
     - adc_clk
     - forwarded adc_clk, running whenever adc_clk runs
   * - ``out_data[15:0]``
     - out
     - out_clk
     - stream beat, zero when ``out_valid`` is low
   * - ``out_valid``
     - out
     - out_clk
     - a beat is on ``out_data``
   * - ``out_last``
     - out
     - out_clk
     - last beat of a shot record
   * - ``st_busy``
     - out
     - adc_clk
     - a shot or a readout is in progress. It falls 2 cycles after ``out_last`` of the record, unless the next
       shot has started. ``scan_out[0]`` in scan mode
   * - ``st_link_fault``
     - out
     - adc_clk
     - link check found a fault in the last judged block. ``scan_out[1]`` in scan mode
   * - ``st_bist_done``
     - out
     - adc_clk
     - memory BIST has finished. ``scan_out[2]`` in scan mode
   * - ``st_bist_fail``
     - out
     - adc_clk
     - memory BIST found a fault in some macro. ``scan_out[3]`` in scan mode
   * - ``test_mode[1:0]``
     - in
     - static
     - 00 functional, 01 link check, 10 memory BIST, 11 scan
   * - ``scan_en``
     - in
     - static
     - scan shift enable. Hold it low outside scan mode
   * - ``scan_in[3:0]``
     - in
     - adc_clk
     - scan chain inputs, used only in scan mode

Board timing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - requirement at the pins
   * - ``adc_data`` against ``adc_clk``
     - the ADC changes the data between 1.0 ns and 4.5 ns after each rising edge at the pins, so it is stable from
       4.5 ns to 11.0 ns (input delay 1.0 ns min, 4.5 ns max)
   * - stream outputs against ``out_clk``
     - the receiver needs 4.0 ns of setup before the rising edge of ``out_clk`` and no hold
   * - ``ring_din``, ``ring_frame``, ``ring_dout`` against ``ring_clk``
     - 25 ns each way, 0 ns minimum
   * - ``shot_t0``, ``rst_n``, ``ring_rst_n``
     - asynchronous

Modes
-----

``test_mode`` selects the mode. It is static: you change it only while both ``rst_n`` and ``ring_rst_n`` are low,
and you keep ``ring_rst_n`` low for at least two ``ring_clk`` cycles after the change. Then both resets are
released as in section Resets. A change made in any other way leaves the chip in a state that is not specified
until both resets have been applied again.

.. list-table::
   :header-rows: 1

   * - test_mode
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
     - March C- on all nine macros after reset release, and the register ring (configuration registers only).
       Shots are ignored
   * - 11
     - scan
     - full scan in four chains. ``scan_en`` high shifts, low captures

In scan mode the ring-domain registers are clocked from ``adc_clk``, every clock gate is enabled, and both
resets come straight from their pins. ``scan_en`` changes only with ``adc_clk`` stopped and both resets high.
Shift runs at up to 25 MHz. To leave scan mode, hold both resets low, change ``test_mode``, and release as above.
No ring command is executed because of register contents left by a shift.

Resets
------

Both resets assert asynchronously at the pins and are released inside the chip in the domain they clear.
``adc_clk`` and ``ring_clk`` must run during and after each reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 32 ``adc_clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer (320 ns at the nominal clocks)
     - every register of the adc_clk domain: configuration registers to their reset values, servo thresholds,
       tracker (to fallback), shot counter, link and BIST results, readout. Also the ring interface's handshake
       state and held command. Memory contents and the reply of the last command are kept
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 8 ``adc_clk`` cycles, whichever is longer (200 ns)
     - the ring interface: shift register, held command, handshake. Also the core's side of the handshake.
       Configuration registers and all processing are kept

A reset of one domain alone leaves the other domain working. Shots, servo, tracker, capture and readout run
through a ring reset untouched. After a core reset the ring interface keeps its shift register and keeps
taking frames.

Core reset assertion
~~~~~~~~~~~~~~~~~~~~

Outside scan mode the core reset is asserted synchronously: ``rst_n`` is synchronized into the adc_clk domain,
every macro's ``A_MEN`` and ``A_BIST_MEN`` is forced low in the next cycle, and the core registers are cleared one
cycle later. A memory write can therefore never meet an address register that is being cleared. The release
follows the same path. In scan mode the core reset comes straight from the pin.

Core reset release
~~~~~~~~~~~~~~~~~~

Outside scan mode the core leaves reset at the fourth rising edge of ``adc_clk`` after ``rst_n`` rises. When
``rst_n`` rises within 2 ns of an ``adc_clk`` edge, that edge may or may not be counted.

The ring side sees the release two ``ring_clk`` cycles later. Number the rising edges of ``ring_clk`` from 1 after
the ``adc_clk`` edge at which the core leaves reset. A command taken at edge 1 or 2 is refused, and a command taken
at edge 3 or later is executed. A ``ring_clk`` edge that comes less than 4 ns after that ``adc_clk`` edge may not
be counted yet, and the numbering then starts at the next edge.

Register ring
-------------

The ring is a 64-bit shift register between ``ring_din`` and ``ring_dout``. On each rising edge of ``ring_clk``
with ``ring_frame`` high, the register shifts one place towards its most significant bit and takes ``ring_din``
into bit 0. ``ring_dout`` shows bit 63, so the reply to the previous command leaves the chip most significant
bit first while the next command enters. The command is the last 64 bits shifted in, so a frame of fewer than 64
bits makes a command of the bits already in the shift register and the bits shifted in. The command's take is the
first rising edge of ``ring_clk`` with ``ring_frame`` low after its frame. Wherever this page says that a command
is taken, it means this edge. The chip judges the command at its take from its state before that edge: whether
the core is in reset as the ring side sees it (section Core reset release), and whether the previous command is
outstanding. In scan mode the ring registers run from ``adc_clk``, so the take is an ``adc_clk`` edge there.

Command and reply
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - command
     - reply
   * - 63:62
     - operation: 00 none, 01 write, 10 read, 11 none
     - status: 00 done, 01 refused, 10 busy, 11 none
   * - 61:60
     - space: 0 configuration, 1 window table, 2 history, 3 reserved
     - space of the command
   * - 59:48
     - address within the space
     - address of the command
   * - 47:32
     - zero
     - zero
   * - 31:0
     - write data
     - read data, zero for a write or a refused command

At the take the shift register is loaded with the first reply: {none, space, address, 0} for an operation none,
{refused, space, address, 0} for a command refused at its take, and {busy, space, address, 0} for a command that
goes to the core. When the core
has executed the command and ``ring_frame`` is still low, the shift register is loaded with the final reply.
Leave at least 8 ``ring_clk`` cycles between frames, so that the final reply is in place before the next frame
starts. A frame that starts earlier shifts out the busy reply.

Only one command is outstanding. A command that goes to the core is outstanding from its take up to the rising
edge of ``ring_clk`` at which its final reply is loaded, or would be loaded if ``ring_frame`` were low. A take at
that edge or later finds no command outstanding, even when a frame kept the final reply from being loaded and the
busy reply was shifted out instead. A take before that edge is refused. Since the final reply is in place within
the 8 cycles above, a frame of 64 bits is always taken after that edge, and only a shorter frame can be refused
this way. A command of operation none is answered with status none and is not passed to the core, even while
the previous command is outstanding.

A take that is refused because the previous command is outstanding, and a take of an operation none, replace the
reply that the previous command waits for. The previous command still executes, but its final reply is never
shifted out.

A command is refused, and never executed later, when:

- it is taken while the core is in reset (``rst_n`` low, or its release not yet seen by the ring side, section
  Core reset release). The ring side sees a core reset two or three ``ring_clk`` edges after the core enters reset,
  which is four ``adc_clk`` cycles after ``rst_n`` falls. A command taken before it sees the reset can first show
  the busy reply, and its final reply is refused,
- a core reset clears it before it has been executed,
- it is taken while the previous command is outstanding,
- it writes the history or reaches space 3 or an unused configuration address,
- it reaches the window table or the history in memory BIST mode.

A core reset can also reach a command that the core executed while its acknowledge was still crossing to the
ring side. The ring side judges the acknowledge one ``ring_clk`` stage after the core reset, so that the toggle's
clear by the reset is never taken as an acknowledge. The command is answered done if its acknowledge reaches the
ring side at least two ``ring_clk`` edges before the reset does, and refused otherwise.
Its effect on a configuration register is undone by the reset itself, but a window-table commit may already
have written the entry, so after any refusal repeat both words of a window entry. Every other command can simply
be repeated.

A ring reset clears the shift register at once to the reply none (0xC000_0000_0000_0000), so ``ring_dout`` goes
high as ``ring_rst_n`` falls. Frames shifted while ``ring_rst_n`` is low are ignored. The ring side leaves reset at
the second ``ring_clk`` edge after ``ring_rst_n`` rises, and the third edge is the first that shifts. Start the
first frame after those edges, because a frame that is still shifting then is taken at its end, as a command of
the reset value and the bits shifted after the release.

The core sees a ring reset two or three ``adc_clk`` edges after ``ring_rst_n`` falls. A command that the core
has copied by then still executes once, and its reply is lost. The ring reset clears every other command, which
is never executed. The held command and the request stay as they are until the ring side leaves reset, and are
cleared at the next ``ring_clk`` edge. The core takes no command from the edge at which it sees the reset until
that cleared request has reached it.

Configuration registers (space 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register is 32 bits wide. Unlisted bits read as zero and ignore writes. A register marked RO refuses writes.
CONTROL bits 1 to 3 and the BACKGROUND, GATE, SERVO and TRACKER registers are taken at each shot start, so a
write applies from the next shot. CONTROL bit 0 acts at once.

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 22 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x414E_4C31
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_000F
     - [0] shot enable, [1] capture enable, [2] readout enable, [3] tracker enable (0 keeps the tracker in
       fallback, and a tracker that is already tracking goes on until it reaches the miss limit), [4] BIST start (write 1 to restart BIST in memory BIST mode, reads as 0)
   * - 0x02
     - BACKGROUND
     - RW
     - 0x0000_0008
     - [3:0] k, the pre-gate window holds 2^k samples. Values below 4 act as 4, above 10 as 10
   * - 0x03
     - GATE
     - RW
     - 0x0100_0400
     - [10:0] gate width in words for tracked gates, 1 to 1024 (0 acts as 1, above 1024 as 1024).
       [31:16] gate lead in words
   * - 0x04
     - SERVO
     - RW
     - 0x0008_0004
     - [15:0] false-alarm target count per shot, [31:16] threshold step
   * - 0x05
     - TRACKER
     - RW
     - 0x0004_2080
     - [7:0] alpha, [15:8] beta (both unsigned, value/256), [23:16] miss limit (0 acts as 1)
   * - 0x08 + f
     - THRESHOLD f
     - RW
     - 0x0000_0100
     - [15:0] signed threshold of filter f (f = 0 to N_FILTERS-1). A write replaces the servo's value from the
       next shot start. A read gives the value that the next shot will use
   * - 0x10
     - STATUS
     - RO
     - 0
     - [0] busy, [1] link done, [2] link fault, [3] BIST done, [4] BIST fail, [5] tracking,
       [6] clipped gate of the shot in [31:16] (from release 1.2, section Clipped gate),
       [15:8] miss count, [31:16] shot number of the last accepted shot, which wraps from 65,535 to 0
   * - 0x11
     - LINK_STUCK0
     - RO
     - 0
     - bit i: line i was never high in the last judged block
   * - 0x12
     - LINK_STUCK1
     - RO
     - 0
     - bit i: line i was high in every word of the last judged block
   * - 0x13
     - LINK_BRIDGE
     - RO
     - 0
     - bit i (0 to 30): lines i and i+1 were high in one word, and neither was stuck at 1
   * - 0x14
     - BIST
     - RO
     - 0
     - [8:0] fail flag per macro (capture 0 to 3 on bits 0 to 3, window 0 and 1 on bits 4 and 5, history 0 to 2
       on bits 6 to 8), [16] done
   * - 0x15
     - RANGE
     - RO
     - 0
     - tracked range r, samples after the shot start, signed, 8 fraction bits
   * - 0x16
     - RATE
     - RO
     - 0
     - tracked rate v, samples per shot, signed, 8 fraction bits
   * - 0x17
     - COUNTERS
     - RO
     - 0
     - [15:0] ignored shot markers. Only markers that arrive while a shot is in progress count, whatever CONTROL
       bit 0 is then. A marker with bit 0 clear and no shot in progress is neither taken nor counted, and in link
       check and memory BIST mode no marker is counted. [31:16] skipped captures: shots with capture enabled whose gate opened while
       a readout ran, with readout on or off (section Collisions). Both saturate

Window table (space 1)
~~~~~~~~~~~~~~~~~~~~~~

The table holds 1,024 entries, one per shot number modulo 1,024. Address bits [10:1] select the entry and bit 0
the word. Bit 11 is ignored.

.. list-table::
   :header-rows: 1

   * - word
     - data
     - write
     - read
   * - 0
     - [15:0] gate start in words, [31:16] gate width in words
     - goes to a staging register only
     - the stored entry (window macro 0)
   * - 1
     - slope, samples per shot, signed, 8 fraction bits
     - writes the staging register and the slope into the entry in one cycle
     - the stored entry (window macro 1)

Write word 0 and then word 1 of the same entry. The tracker therefore never reads a half-written entry.

History (space 2)
~~~~~~~~~~~~~~~~~

Each accepted shot writes one history row at row shot number modulo 512. Address bits [11:3] select the row and
bits [2:0] the filter f. A read returns {noise count [31:16], threshold [15:0]} of filter f for that shot, where
the threshold is the one used during the shot. Filter f lives in history macro f/2, in bits 31:0 for even f and
63:32 for odd f. A read of filter 6 or 7 returns 0, and so does a read of a filter that the build lacks in a row
that a shot has written. The history is read only.

Shot record stream
------------------

After each captured shot, with readout enabled, the chip sends the shot record as one beat per ``out_clk``
cycle, with ``out_valid`` high for every beat and ``out_last`` high with the final one. There is no back-pressure.
The first beat leaves when the shot's update ends, at most 128 cycles after the gate's last word was sampled.

A shot is captured when CONTROL bit 1 was set at its start and no readout ran when its gate opened (section
Collisions). CONTROL bit 2 at the shot start decides only whether a captured shot is sent. A shot with readout off
is captured or skipped in the same way, and counted as a skipped capture when it is skipped, but no record is sent
for it, so it never keeps a later gate from being captured.

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0
     - 0xA5A5
   * - 1
     - shot number
   * - 2
     - gate start G, words after the shot start
   * - 3
     - gate width W, words
   * - 4
     - [5:0] detected flag per filter, [7:6] reserved, [10:8] best filter, [13:11] reserved, [14] clipped gate
       of this record's shot (from release 1.2, section Clipped gate), [15] gate came from the tracker
   * - 5
     - leading edge of the best filter, samples into the gate (0xFFFF with no detection)
   * - 6, 7
     - tracked range r after this shot's update, bits [31:16] then [15:0]
   * - 8 + 8c + j
     - capture word c (0 to W-1): j = 0, 1 raw codes, low then high half; j = 2 to 7 per-cycle peaks of filters
       0 to 5 in order

A record of width W is 8 + 8W beats long. Raw codes of word c are the codes of word G + c, sample 0 in bits [7:0]
of beat j = 0. The per-cycle peak of filter f is the largest of its four outputs at the samples of word G + c,
sign-extended to 16 bits. For fewer than six filters the missing peaks are zero.

The reserved bits of beat 4 read 0. This is the design's choice, and a later release may use them. For fewer than
six filters the flags of the missing filters read 0. With no detection, the best filter reads 0.

Clipped gate
------------

A strong return can drive the ADC to full scale, and a clipped echo moves the leading edge that the filters find.
From release 1.2 the chip flags each shot whose gate holds a clipped word: a gate word G + c (c = 0 to W - 1) in
which at least one of the four raw codes is 255. Only raw codes count, before the background is removed. Words
before word G and from word G + W on never set the flag. Only functional mode sets it: link check and memory
BIST take no shots, and in scan mode the flag's register is one more scan register.

STATUS bit 6 and STATUS [31:16] always describe the same shot. After the core reset both read 0, and they stay 0
when shot 0 starts, since its number is 0 too. You see shot 0's start from ``st_busy`` or from its record.
For every shot:

- At each accepted shot's start, in the cycle that STATUS [31:16] takes the new shot number, bit 6 clears.
- It sets when the shot's first clipped gate word has passed the input pipeline, at most 10 ``adc_clk`` cycles
  after that word was sampled at the pins, and stays set.
- It is final 10 cycles after the gate's last word was sampled, before the shot's update ends, and it holds until
  the next accepted shot starts or the core reset.

Bit 14 of beat 4 of a shot record is the flag of that record's shot, taken when its readout starts, after the
gate's last word. It does not change while the record streams out.

Where two shots overlap:

- A gate that opens while the previous record streams out: the record keeps its own shot's flag in beat 4, while
  STATUS bit 6 already belongs to the new shot, and is set by that shot's clipped gate words even though its capture
  is skipped. A skipped shot has no record, so its flag is seen only in STATUS, until the next accepted shot starts.
- A capture or a readout that CONTROL disables: STATUS bit 6 is set as for any other shot. Such a shot has no
  record, so its flag is seen only in STATUS, until the next accepted shot starts.
- An ignored shot marker changes neither the shot number nor the flag.
- The core reset clears the flag, and a record that had not started is never sent.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - a gate opens while a readout runs
     - The running readout completes. The new shot is processed (detector, servo, history, tracker) but its
       gate is not captured and not read out, and the skipped-capture counter counts it if capture was enabled at
       its start, whether its readout is enabled or not. A shot with capture off is not counted. A gate whose word G is
       sampled at least 64 cycles after the rising edge of ``out_clk`` at which the receiver samples the previous
       record's last beat is captured. A gate whose
       word G is sampled before that beat left is skipped. In between, either outcome is allowed.
   * - a shot marker while a shot is in progress
     - The marker is ignored and counted. A shot is in progress from its start until 128 cycles after its
       last gate word was sampled. A marker sampled at or before the last gate word is ignored, one after 128 cycles is taken,
       and in between either outcome is allowed.
   * - a ring access to the window table in the cycle the tracker reads it
     - The tracker reads first and gets the entry as it was. The ring access runs in the next cycle.
   * - a ring read of the history row being written
     - The write goes first. The read returns the old or the new word; the order is free.
   * - a ring command during either reset
     - refused, or ignored while ``ring_rst_n`` is low (section Register ring)
   * - a ``test_mode`` change
     - only in the sequence of section Modes
   * - a ring command in link check or memory BIST mode
     - executed, except that memory spaces are refused in memory BIST mode

Memory BIST
-----------

In memory BIST mode the BIST starts on the first cycle after the core reset is released, and again after each
write of CONTROL bit 4. It runs March C- on all nine macros in parallel through their BIST ports:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with all-zero and all-one words.
``st_bist_done`` rises 10,245 ``adc_clk`` cycles after the core leaves reset, and ``st_bist_fail`` with it if any
read differed.

A write of CONTROL bit 4 during a run cuts that run short, and a whole new run follows. The BIST first stops the
march and keeps its ports released for two cycles, so the new run ends exactly 4 cycles later than a run started
by the same write with the BIST idle. You see these 4 cycles at ``st_bist_done`` when you compare two writes whose
frames end at the same phase of ``adc_clk``. At another phase the crossing from ``ring_clk`` can take one cycle
more or less.

Link check
----------

In link check mode the ADC repeats the walking-one sequence of the N+1 test (BIST Circuit Design for Backplane
Interconnect Test, section 3.3.3): an all-zero word and one word for each line with only that line high, 33 words
in all, in a fixed order, continuously. The chip needs no start marker. From the core reset release, it judges
blocks of 33 consecutive words, and any 33 consecutive words hold every pattern once. For each block it counts
the words in which each line is high and notes which adjacent lines are high in the same word. The first block is
the 33 words sampled at the 33 edges after the one at which the core leaves reset, and blocks follow back to back.
A block's flags reach the LINK registers at the edge after its last word, and ``st_link_fault`` one edge later.
STATUS bit 1 (link done) sets with the first block's flags.

.. list-table::
   :header-rows: 1

   * - flag
     - condition in one block
   * - stuck at 0, line i
     - line i is never high
   * - stuck at 1, line i
     - line i is high in all 33 words
   * - bridge, lines i and i+1
     - both lines are high in one word, and neither is stuck at 1

A wired-AND bridge shows as both lines stuck at 0, and a wired-OR or dominant bridge as a bridge. The flags of
each block replace those of the one before. ``st_link_fault`` is high while any flag of the last judged block is
set.
