views-6: hand-off views of release 2.2
======================================

``make views`` wrote the twelve timing models (func, link, bist and scan at slow, typical and fast), each in an
OpenROAD session of its own with one corner loaded, on the final layout of run signoff-19, with the netlist, the
LEF, three SPEF files, the shared SDC and the GDS. ``make views-check`` read every model back and timed the
netlist against the final database in each mode at slow and fast::

    slack netlist func slow: setup 0.7506 hold 0.2849
    slack netlist func fast: setup 3.7958 hold 0.0475
    slack netlist scan slow: setup 4.2820 hold 0.2848
    slack netlist scan fast: setup 7.8613 hold 0.0475
    views-check: PASS

The link and BIST figures equal the functional ones, and every figure equals the sign-off command's slack of run
signoff-19. ``make views-check-fails`` swapped the scan model at fast for the slow one and the slow SPEF for the
fast one, and both were found::

    FAIL models: scan fast model is characterized at 1.08 V and 125 C, not 1.32 V and -40 C
    FAIL timing func slow: setup slack differs from the reference by +0.1785 ns (at most 0.001)

The typical corner's models are written but not timed by the check, and only the shared constraints go with the
views, not the mode files.
