route-13: detailed route at the planned outline
===============================================

Detailed routing of the place-4 database ran on eight threads in 26 minutes and ended with no violation. Antenna
repair after global route put in 41 diodes, and the checker then found no net or pin violation. Signal wire is
2,249 mm (global route estimated 2,888 mm)::

    Total wire length = 2249339 um.
    Total wire length on LAYER Metal2 = 523401 um.
    Total wire length on LAYER Metal3 = 735110 um.
    Total wire length on LAYER Metal4 = 549830 um.
    Total wire length on LAYER Metal5 = 403910 um.
    Total wire length on LAYER TopMetal1 = 36904 um.
    Total wire length on LAYER TopMetal2 = 182 um.
    Total number of vias = 230743.

The flow's own final report on this database, which reads one nominal SPEF for both corners, printed a worst
setup slack of -2.47 ns. That figure mixes the slow data with the fast clock on the forwarded clock's paths, as
noted in the clock tree hooks, and is not a sign-off figure. The sign-off command's slack check on the same
database, with its own extraction for each corner (the timing round's first step, below), found setup met in
every mode, and hold missed in link and bist only:

.. code-block:: text

    FAIL  slack        75 of 81 items passed, 131 s
            fail hold/link/slow_1p08V_125C: -1.3219 ns (at least 0), scan_in[0] to u_core.u_ingest.seen_pair[1]$_DFFE_PN0P_/SCD
            fail hold/bist/slow_1p08V_125C: -0.4756 ns (at least 0), u_core.u_mbist.element[0]$_DFFE_PN0P_/Q to u_core.u_history_ram_0.u_macro/A_BIST_DIN[43]
            fail hold/bist/fast_1p32V_m40C: -0.25338 ns (at least 0), u_core.u_mbist.element[0]$_DFFE_PN0P_/Q to u_core.u_history_ram_0.u_macro/A_BIST_DIN[43]

The link miss is the head of scan chain 0, which the stitching after this placement put on a register behind the
link check's clock gate. The flow's repair, which runs with ``test_mode`` free, did not repair it, and the cause
was not traced further. Both misses are left to the timing round, which repairs hold in each mode with that
mode's case analysis (eco-13).
