eco-13: timing round on sign-off's parasitics
=============================================

The timing round (``flow/eco.tcl``, flow variant ``eco``) now times the routed database with sign-off's own
extraction. ``make eco`` first runs the sign-off command's parasitics and slack checks on the routed database of
route-13 (its verdict is not used), and the round reads the slow corner's SPEF (maximum RC) and the fast corner's
(minimum RC) with ``read_spef -corner``. Its margins therefore mean the same as sign-off's: 0.1 ns for hold in
each mode, 0.15 ns for setup sizing, and 285 fF against the cells' 300 fF for capacitance. The last two leave
room for the wires of new cells, which the round only estimates, and for the fill's coupling.

Slack of the routed database
----------------------------

Before any change the round reports the worst slack in each mode and corner. The table sets it beside the sign-off
command's slack check on the same database (worst of setup, output and recovery checks for max; of hold, output
and removal checks for min).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - round, max / min (ns)
     - sign-off, max / min (ns)
   * - func
     - slow
     - +0.077 / +0.130
     - +0.0767 / +0.1302
   * - func
     - fast
     - +3.990 / +0.003
     - +3.8797 / +0.0027
   * - link
     - slow
     - +0.077 / -1.322
     - +0.0767 / -1.3219
   * - link
     - fast
     - +3.990 / -0.585
     - +3.8797 / -0.5852
   * - bist
     - slow
     - +0.077 / -0.476
     - +0.0767 / -0.4756
   * - bist
     - fast
     - +3.990 / -0.253
     - +3.8797 / -0.2534
   * - scan
     - slow
     - -0.587 / +0.130
     - +4.4734 / +0.1302
   * - scan
     - fast
     - +3.835 / +0.003
     - +7.8969 / +0.0027

Hold agrees within a picosecond everywhere. The round keeps the stream outputs out of its session, since with both
corners loaded the forwarded clock takes the slow corner's latency at the fast one, so its fast max figure comes
from another path (sign-off's +3.88 ns is a stream output). In scan mode the round keeps the 10 ns period and
gives the ring pins 2.5 ns, a quarter of it, as they get 10 of sign-off's 40 ns, so its scan setup is harder than
sign-off's by design. The figures above come from a session with the round's script up to its first report, run
again after a fix to that report (it had taken the first path group's worst path, not the worst of all groups).

Changes
-------

The round added 65 hold buffers in func (75 endpoints within the 0.1 ns margin), 2 in link and 13 in bist, none
in scan. It upsized 104 drivers whose pins the slow corner's extraction put over their slew or 285 fF, resized 2
cells on near-critical setup paths, and repair of slew and capacitance put in 13 buffers on 21 nets. In all 199
cells were new or resized and 398 nets were routed again. The router reached no violation, and the antenna check
then found 7 nets, which 26 diodes and a second routing pass cleared::

    [INFO DRT-0199]   Number of violations = 2496.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 7 net violations.
    [INFO GRT-0015] Inserted 26 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The density fill and seal ring then took 4.5 minutes (``flow/finish.sh``). The whole sign-off of the result is run
signoff-4.
