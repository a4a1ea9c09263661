signoff-16: the reset band closed, one antenna left by the timing round
========================================================================

The timing round of commit 50cfbfd gave the first flop of the ring side's core reset synchronizer a copy of the
reset mux, on the same routed database as run signoff-15::

    eco: ring_release_mux copies _30802_ for u_core.u_ring_if.u_core_reset.first$_DFF_P_
    eco: 103 drivers upsized
    eco: 224 new or resized cells
    eco: 501 nets to route again

``make reset-band`` then measured 1.576 to 2.271 ns at slow and 0.704 to 0.985 ns at fast, under the
interface's 4 ns. ``signoff run signoff/anafi_lar.toml`` failed the antenna check::

    FAIL  antenna      0 of 1 items passed, 601 s
            fail nets: 1 nets break an antenna rule: net7283 on Metal4 at wire11130/A (ratio 215.79, at most 200.00)

The round repaired antennas in at most three rounds and did not check again after the third: its own check found
13, 4 and 2 violations before the three repairs. It now repairs until its check finds none, with the global route
stage's margin of 30%, and stops with an error after six rounds (commit 5f6fa6c). The round was run again on the
same routed database (run signoff-17).
