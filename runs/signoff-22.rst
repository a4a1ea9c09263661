signoff-22: the layout of commit deca80e, with one pin over its slew limit
=========================================================================

Commit deca80e's timing round ran on the routed database of run signoff-20, with ``scan_en`` timed in its scan
mode, clock moves within the fanout limit and a hold margin of 0.1 ns. It moved the same five register clock pins
as in run signoff-21, ``u_capture_ram_1.read_register[31]`` now to ``clknet_leaf_500`` in place of the full
``clknet_leaf_490``. It reported every mode's worst hold at fast at +0.102 ns, scan mode's now with ``scan_en``
timed, and changed 778 cells. The antenna loop ended after two rounds (71 violations and 111 diodes, then 4 and 5).
Routed utilization was 53.37%.

``signoff run signoff/anafi_lar.toml --record`` ran in the working folder::

    FAIL  electrical   33 of 37 items passed, 373 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_capture_ram_2.u_macro/A_DIN[22] 0.5961 ns (at most 0.5952)
            (the same in link, bist and scan)
    PASS  routing      5 of 5 items passed, 431 s
    PASS  slack        81 of 81 items passed, 432 s
    PASS  clocks       29 of 29 items passed

Slack and clocks now pass (worst setup +0.886 ns, worst hold +0.027 ns), and every other check passed, drc and
lvs among them: ``SIGNOFF FAIL anafi_lar (not signed off): 29 passed; failed: electrical``. ``make pad-drc``
passed on its GDS.

The net ``net9290`` runs 340 um from ``place9291`` (``sg13g2_buf_2``, a buffer of the placement stage) to the
pin on the memory's top edge, with the pin's diode ``macro_diode_386`` beside the memory. The round's limit
upsizing takes only pins over their limit on its own reading, which put this one under 0.5952 ns. With sign-off's
parasitics two memory inputs are over 0.55 ns: this one and ``u_capture_ram_2``'s ``A_MEN`` at 0.553 ns. Commit
6f65a0c upsizes the driver of every memory input over 0.55 ns in the round's limit loop.
