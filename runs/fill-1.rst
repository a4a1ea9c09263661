fill-1: stronger drivers on long nets against the fill's coupling, on branch fill-attempt
========================================================================================

The fill-coupling bound of release 2.1 fails because its largest losses lie on the configuration read
multiplexer, whose long nets hang on buffers of size 1 and 2 (runs signoff-13 and signoff-17). The first attempt
at a fix gives the timing round one more step after its upsizing of limit violators: every driver of a net over
150 fF on sign-off's parasitics gets one size more. It was built on branch ``fill-attempt`` in a worktree of its
own, from a copy of release 2.1's routed database, so that only the timing round, the GDS and the fill ran again,
and judged with ``signoff run signoff/anafi_lar.toml --only parasitics,slack,electrical,routing,antenna`` and
``make fill-coupling``. Main and release 2.1 are unchanged.

Attempt 1 (commit 21d8dd0 on the branch)::

    eco: 409 drivers of long nets strengthened
    func  slow   setup  +0.9219  +0.6948  -0.2271   -0.2818    0.3156   +0.7442  +0.4286
    PASS fill coupling: every bound is positive, the least +0.0334 ns
    FAIL  electrical   33 of 37 items passed, 96 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_capture_ram_0.u_macro/A_BIST_ADDR[5] 0.6296 ns (at most 0.5952)

Sign-off's worst setup slack rose from +0.258 to +0.744 ns, the largest loss to the fill fell from 0.462 to
0.316 ns, and every bound was positive. Three BIST address pins broke their slew limit: where a driver had no
stronger size, the round's upsizing procedure split the net with a buffer of size 4, which then drove the
macros' 289 fF in place of the size 16 buffer. Attempt 2 (commit 77e8572) upsizes only and leaves a driver at its
largest size alone.

Attempt 2::

    eco: 385 drivers of long nets strengthened
    func  slow   setup  +0.8819  +0.6270  -0.2549   -0.2549    0.2855   +0.6986  +0.4130
    PASS fill coupling: every bound is positive, the least +0.0243 ns
    FAIL  electrical   33 of 37 items passed, 80 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _40628_/A 2.516 ns (at most 2.507), _40624_/Y 2.512 ns (at most 2.507)

Setup slack was +0.699 ns, hold +0.046 ns at fast, and the largest loss to the fill 0.286 ns, now at
``st_bist_fail``'s output rather than on the multiplexer. The BIST pins met their limit, but one gate's output
came out 0.009 ns over its slew limit of 2.507 ns after the round's routing, which the round's upsizing had judged
on the parasitics from before it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (signoff-17)
     - attempt 1
     - attempt 2
   * - drivers strengthened
     - 0
     - 409
     - 385
   * - setup slack, slow
     - +0.258 ns
     - +0.744 ns
     - +0.699 ns
   * - hold slack, fast
     - +0.035 ns
     - +0.045 ns
     - +0.046 ns
   * - largest loss to the fill (scaled)
     - 0.462 ns
     - 0.316 ns
     - 0.286 ns
   * - fill-coupling bound, setup at slow / least of all
     - -0.204 / -0.204 ns
     - +0.429 / +0.033 ns
     - +0.413 / +0.024 ns
   * - electrical check
     - pass
     - 3 slew misses at BIST address pins
     - 2 slew misses, 0.009 ns over

Both attempts took the bound positive, so the cause is the one traced, but neither layout passes the electrical
check, and neither ran the whole sign-off, the own checks or a release. The step stays on branch
``fill-attempt`` and out of the main line, whose release 2.1 keeps the failing bound in ``signoff/pending``. The
next round needs a slew repair after the strengthening, on extracted parasitics, before the whole sign-off.
