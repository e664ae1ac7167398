Run r25: the second stepping from r24's first stepping, with port buffers
=========================================================================

Run r25 builds the second stepping again from r24's first stepping, on
commit 89519e9, in the project checkout on the machine of r24 (``make eco``,
19:37 to 21:51 UTC), and runs ``signoff`` on it (not ``--release``). The
first stepping is r24's own database, copied unchanged, so no base stage ran.

Cause of r24's miss
-------------------

In r24 the second stepping kept five pins over 75 ps at SS on the nets of
the input ports ``job_data[33]`` and ``job_data[25]``. Each port drives one
hold buffer 15.7 um away, but the router took the net of ``job_data[33]``
round the crowded pins of the west edge: up from the M4 pin to M7, south to
y 106 um, east on M6 to x 12.7 um, north on M5 to y 129.8 um and west on M4
to the buffer, about 57 um in all. The extraction gives it 11.3 fF of wire:

::

   Net job_data[33]
    Wire capacitance: 11.29-11.29
   [DEBUG RSZ-repair_net] drvr slew violation pin=job_data[33] slew=96.430 max_slew=75.000
   [DEBUG RSZ-repair_net] wl=15.7 l=15.7
   [DEBUG RSZ-repair_net] load_slew=57.979 r_drvr=7.137 max_load_slew=75.000 ...

``repair_design`` sees the violation at the port, but it models the wire by
its Steiner tree (15.7 um and 3.2 fF), which predicts 58.0 ps at the load,
and a port has no Liberty pin from which it could find the load that meets
the limit, so it inserts nothing. The ECO's load splitting needs a driver
pin, which a port is not.

A second fault showed while this was tested. The ECO read the pins over the
limit with ``sta::with_output_to_variable report report_check_types
-max_slew -violators``, but that command runs only its first argument, so
the report had no options and named only the worst pin. Load splitting had
therefore only ever looked at one pin per round.

Fix
---

A net that a port drives, or that drives a port, and that is still over the
limit after ``repair_design`` gets a BUFx4f next to its port
(``buffer_port_nets`` in ``eco/eco_access.tcl``), placed at the nearest point
of the core and legalized with the other new cells. The report is captured
with its command as one argument. Each route attempt now runs in a session of
its own (``eco/detail_route.tcl``) from a database that the round writes
after its global route. When the router stops with DRT-1231, the next
attempt starts again from that database with the wires of the named pins'
nets removed. ``make eco-route-test`` shows the port buffers, the new
report and the retry, and fails on a retry that goes on from the failed
session's state, on port nets left alone and on the earlier capture.

Result
------

The first round buffered ``job_data[33]``, ``job_data[25]`` and
``job_data[18]`` next to their ports. Its router stopped again on the pin of
r24, 6.5 minutes into the first pass, and the second attempt, a new session
from the round's database with ``net28613``'s wire removed, routed clean:

::

   [ERROR DRT-1231] Pin fetch.stream_bank\[2\].data\[86\]$_DFF_P_/SE does not have access point
   eco route: attempt 1 stopped on fetch.stream_bank\[2\].data\[86\]$_DFF_P_/SE; attempt 2 starts from build/cygnus_ser_eco/reports/round_1/eco_route_input.odb
   detail route: fetch.stream_bank\[2\].data\[86\]$_DFF_P_/SE was named by an earlier attempt, net net28613 is routed afresh
   [INFO DRT-0199]   Number of violations = 236.
   [INFO DRT-0199]   Number of violations = 225.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco route: detailed route done in 2 attempts

.. list-table::
   :header-rows: 1

   * - Round
     - Pins over 75 ps at the start
     - Buffers added
     - Router markers at the end
   * - 1
     - 31 (r24: 31)
     - 28 on 47 nets, 3 of them at ports (r24: 25)
     - 0 after DRT-1231 and a new session (r24: 163)
   * - 2
     - 11 (r24: 16)
     - 10 on 16 nets
     - 0
   * - 3
     - 2 (r24: 7)
     - 2 on 3 nets
     - 0

``make eco-changes`` counts 40 instances added (0.049%), none moved and 70
Vt swaps. The first ``signoff`` run failed only on the stale pending row:

::

   FAIL  electrical   13 of 14 items passed, 515 s
           fail pending/slew/*: nothing fails under the pending row cygnus_ser_eco:electrical:slew/*: remove the row

With the row removed, the second run gave:

::

   PASS  electrical   13 of 13 items passed, 515 s
   PASS  frozen       6 of 6 items passed, 301 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cygnus_ser_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r24, second stepping
     - r25
   * - Pins over 75 ps at SS
     - 5 (98.4 ps worst)
     - 0 (74.9 ps worst, ``place18492/A``)
   * - Setup at SS
     - +9.6 ps
     - +9.5 ps
   * - Hold at FF
     - +4.5 ps
     - +4.4 ps
   * - Wire length
     - 600,700 um (as the record rounds it)
     - 600,654 um
   * - Instances added
     - 37 (0.045%)
     - 40 (0.049%)

``signoff run --only drc --seed N`` for N from 1 to 10 on r25's GDS, each
with its own ``--out``, passed every time with no marker beyond the stock
classes (35,389 to 37,765 stock markers a run), and the ten runs covered 234
of the die's 442 windows together (89 each).

Not run on r25: ``--release`` (r25 is not a clean checkout), and the
first stepping's checks, which are r24's.

``runs/r25_final.png`` shows r25's final database, drawn by the scripts of
``make picture`` with ``PICTURE_ODB`` set to it.
