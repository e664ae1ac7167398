Run r22: the release run from a clean checkout
==============================================

Run r22 builds release 1.0 the way a new user would: a fresh clone of
commit ddb1201 with an empty build folder, then::

   make signoff SIGNOFF_ARGS=--record
   make views

It started at 22:29 UTC. It was expected to take about eight hours there
(three incremental routes of the second stepping among them), and it did
not end (below). A first start on commit f6cff8a was stopped in global route after
37 minutes, when the comment corrections of commit 64273de and the dropped
argument of commit ddb1201 went in, so that the run builds the release's
own stage inputs.

First stepping
--------------

Every stage of the first stepping came out equal to run r19's. Each stage
database was dumped (instance names, cells, places and orientations, and
every net's pins) and compared with r19's, and the final files were
compared byte by byte. The dump's column for wire length held a pointer,
so routed wires were compared through the final DEF only:

.. list-table::
   :header-rows: 1

   * - Stage
     - Against r19
   * - Synthesized netlist
     - equal apart from the checkout's path, which Yosys writes into every
       ``src`` attribute
   * - ``4_gpl``, ``5_dpl``, ``6_1_tree``, ``6_cts``, ``7_grt``, ``8_drt``,
       ``8_repair`` and the final database
     - equal by the dump
   * - ``6_final.def`` and ``6_final.v``
     - byte for byte equal
   * - ``6_final.gds``
     - equal apart from the dates in the library and structure headers
       (203 records)

The checkout's path in the netlist changes the content of every stage's
input, so a checkout at another path rebuilds from synthesis even with a
filled build folder.

``make signoff`` then ran the first stepping's checks, in this order:

::

   SIGNOFF PASS cygnus_ser: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   four-state: PASS, 11 control outputs known in each of 200 cycles after reset
   scan-shift: PASS 9 chains, lengths 1552 1553 1552 1553 1553 1552 1553 1553 (core_clk) 118 (cfg_clk)
   idle-power: idle 2.33 mW, load 28.2 mW, ratio 8.3% (limit 15%) PASS

The feed points equal the committed ones, and ``--record`` left
``runs/signoff.csv`` unchanged, since every figure equals r19's. ``lock``
is not applicable in a clone that has no locked copy beside it, where r19
passed it. The figures check failed as in r19, on 13 of the 16 SRAM clock
leads (56 to 103 ps against 40 to 60 ps), which stand in ``signoff/pending``.

How it ended
------------

The session that started r22 ended while the second stepping's first
incremental route was running, and its end stopped the run. The build
folder did not survive: the next session's machine was new, with an empty
cache, so r22 could not be resumed. Its second stepping, that stepping's
sign-off and change count, and ``make views`` never ran, and no figure of
r22 beyond those above exists. Run r23 repeats the release run from a new
clean checkout (run record r23).
