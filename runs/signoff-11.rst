signoff-11: second layout of release 2.0, SIGNOFF PASS, own checks failed on skew and four-state
================================================================================================

The timing round of commit 9c404a3 split the over-slew net of run signoff-10 with a buffer::

    eco: eco_split_1 sg13g2_buf_4 splits _10078_ for _30837_/Y
    eco: eco_split_1 sg13g2_buf_4 -> sg13g2_buf_8 for _30838_/A

and the bench's beat 4 check holds only where the stream is checked. The layout was built in the working folder
and in a clean clone with an empty ``HOME``, whose final DEF and final netlist equal the working build's
(checksums ``c54f3607...`` and ``8a5c165d...``). The figures of ``runs/signoff.csv`` were renewed in the working
folder with ``signoff run signoff/anafi_lar.toml --record --only parasitics,bench,size,placement,routing,exceptions,slack,power``
and ``--record --only constrained`` (commit 9a0b224).

In the clone, ``make signoff SIGNOFF_ARGS=--release`` at commit 9a0b224 found every stage up to date and ran the
command in full in about 48 minutes, beside the working build::

    PASS  electrical   37 of 37 items passed, 691 s
    PASS  slack        81 of 81 items passed, 701 s
    PASS  gatesim      24 of 24 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 1540 s
    PASS  lvs          26 of 26 items passed, 2445 s
    PASS  drc          3 of 3 items passed, 2558 s
    PASS  faults       1 of 1 items passed, 322 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in a clone without the lock folder beside it. The project's own checks then
failed on two items, in the clone and in the working folder alike.

Clock skew
----------

The clock report on sign-off's parasitics gave::

    func slow: adc_clk 4304 clock pins, insertion 2.353 to 3.041 ns, mean 2.578 ns, skew 0.688 ns, FAIL

against the limit of 0.6 ns. The latest registers were the 272 behind the range tracker's arithmetic clock gate,
at 2.877 to 3.041 ns, 0.47 ns after the mean of the ungated registers. The tree step had moved that gate's clock
input to ``clknet_1_0_0_adc_clk_tap_out`` by placement estimates, which put the branch 1.146 ns late before the
move, and after routing the move fell short. Release 1.2's tree had 0.406 ns of skew with the same step.

The timing round now measures each gate's branch against the ungated mean on sign-off's parasitics, in each of
functional, link check and BIST mode, and moves a gate whose branch is off by more than 0.15 ns to the tree net
above it whose arrival corrects it best, before any repair. On this layout it moved the arithmetic gate to
``adc_clk_tap_out``, which put the branch +0.07 ns from the mean at the round's estimates; the link and BIST
gates were within 0.09 ns and stayed.

Four-state simulation
---------------------

In scan mode ``st_bist_done`` and ``st_bist_fail`` were unknown after reset. They carry the tails of chains 2 and
3 there, which were memory read registers without a reset (``u_history_ram_0.read_register[62]`` and
``u_capture_ram_3.read_register[28]``), since the chains' order follows placement. The timing round now moves
the reset register of the tail's clock branch nearest the tail to the chain's end, which changes three nets a
chain, before its hold repair. On this layout that took ``u_config_regs.command_data[10]`` (135.3 um from the
old tail) and ``u_readout.data_register[7]`` (37.4 um). The stitching after placement would be the better place,
but a change there rebuilds the layout from placement, which this release's time did not allow.

The layout was built again with both steps (run signoff-12).
