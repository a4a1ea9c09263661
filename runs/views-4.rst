views-4: hand-off views of release 2.0, every mode
==================================================

``make views`` wrote twelve timing models (``anafi_lar_MODE_CORNER.lib`` for func, link, bist and scan at slow,
typical and fast), each in an OpenROAD session of its own with that mode's constraints and the sign-off command's
parasitics of the corner, on the final layout of run signoff-12, with the netlist, the LEF, three SPEF files, the
shared SDC and the GDS. ``make views-check`` then read every model back and timed the netlist against the final
database in each mode at slow and fast::

    slack netlist func slow: setup 0.3614 hold 0.2890
    slack netlist func fast: setup 3.7730 hold 0.0786
    slack netlist scan slow: setup 4.1056 hold 0.2890
    slack netlist scan fast: setup 7.8252 hold 0.0786
    views-check: PASS

The link and BIST figures equal the functional ones. Each equals the database's within 0.001 ns, and the slow and
fast figures equal the sign-off command's slack of signoff-12. ``make views-check-fails`` swapped the scan model at
fast for the slow one, renamed, and the slow SPEF for the fast one, and both were found::

    FAIL models: scan fast model is characterized at 1.08 V and 125 C, not 1.32 V and -40 C
    FAIL timing func slow: setup slack differs from the reference by +0.4356 ns (at most 0.001)

The typical corner's models are written but not timed by the check, and only the shared constraints go with the
views, not the mode files.
