views-5: hand-off views of release 2.1
======================================

``make views`` wrote the twelve timing models (func, link, bist and scan at slow, typical and fast), each in an
OpenROAD session of its own with one corner loaded, on the final layout of run signoff-17, with the netlist, the
LEF, three SPEF files, the shared SDC and the GDS. ``make views-check`` read every model back and timed the
netlist against the final database in each mode at slow and fast::

    slack netlist func slow: setup 0.2583 hold 0.2834
    slack netlist func fast: setup 3.8930 hold 0.0929
    slack netlist scan slow: setup 3.9315 hold 0.2834
    slack netlist scan fast: setup 7.7803 hold 0.0346
    views-check: PASS

The link and BIST figures equal the functional ones, and every figure equals the sign-off command's slack of run
signoff-17. ``make views-check-fails`` swapped the scan model at fast for the slow one and the slow SPEF for the
fast one, and both were found::

    FAIL models: scan fast model is characterized at 1.08 V and 125 C, not 1.32 V and -40 C
    FAIL timing func slow: setup slack differs from the reference by +0.4668 ns (at most 0.001)

The typical corner's models are written but not timed by the check, and only the shared constraints go with the
views, not the mode files.
