signoff-10: first sign-off of release 2.0, two failures
=======================================================

The first layout of release 2.0 (commit cd9f12a, the spare cells of run place-5, routed and through the timing
round) was judged by ``signoff run signoff/anafi_lar.toml --record``. The command ran every check in 69 minutes (19:45 to 20:54)
beside a clean-clone build, and two failed::

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  slack        81 of 81 items passed, 1483 s
    FAIL  electrical   33 of 37 items passed, 1440 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _30838_/A 2.707 ns (at most 2.507), _30837_/Y 2.706 ns (at most 2.507)
    FAIL  gatesim      23 of 24 items passed, 1557 s
            fail final/test=modes: fails from seed2, seed3: BENCH FAIL: 2 errors
    PASS  mutants      2 of 2 items passed, 1729 s
    PASS  lvs          26 of 26 items passed, 2752 s
    PASS  drc          3 of 3 items passed, 2869 s
    SIGNOFF FAIL anafi_lar (not signed off): 28 passed; failed: gatesim, electrical

The equivalence, structure and LVS checks took the 1,176 spare cells without an entry, as the command's notes
say. Setup slack was +0.312 ns (``st_bist_done`` at slow), hold +0.079 ns at fast, and power under the power
virus 90.1 mW.

Slew
----

A ``sg13g2_nand4_1`` (``_30837_``) drove a single load 520 um away, and sign-off's maximum-RC extraction put its
slew at 2.71 ns against the limit of 2.51 ns at slow. The timing round saw the pin over its limit, but upsizes a
driver only within its family, and the kit has no stronger NAND4, so it left it. The round now splits such a net
with a ``sg13g2_buf_4`` halfway between the driver and the loads (``eco_split_1``), which it then sized to drive
8 for the capacitance of its new net.

Gate simulation
---------------

The bench's new check of beat 4 against the design's filters (added for the run at four filters) read every
record on the stream pins, also in the run ``modes``. After the mode change into scan the stream registers shift
their contents out, and from random starts (seeds 2 and 3) one such one-beat record named filter 7::

    ERROR: 383650000: record of shot 65535 names best filter 7, flags 111111

The interface defines no record in scan mode, and the bench's other stream checks hold only where a run checks
the stream. The beat 4 check now holds there too. The RTL runs and the other netlist runs passed.

Both fixes went into the timing round and the bench (commit 9c404a3), and the layout was built again (run
signoff-11).
