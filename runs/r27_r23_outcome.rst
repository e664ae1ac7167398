Run r27: the second stepping from a first stepping with r23's outcome
=====================================================================

Run r27 builds a first stepping with the outcome of r19 and r23, and the
second stepping from it with the current ECO scripts, so that both outcomes
of the first stepping (run record r26) have run them. It runs
in a clone of commit 89519e9 on the machine of r24, with r24's databases up
to the clock tree (``6_1_tree.odb``) copied in and every later stage built
by ``make``.

First stepping
--------------

The clock repair stage (``make cts``) was run again until its two chain
buffers of ``ring.ring2.macro`` came out as in r23, with
``fetch.line_bank[3].data[11]`` as in both r23 and r24:

::

   try 1  sram_tap_ring_ring2_macro_5 MY, _6 R0, flop MX   (r24's buffers, flop mirrored)
   try 2  sram_tap_ring_ring2_macro_5 R0, _6 MY, flop MX   (r23's buffers, flop mirrored)
   try 3  sram_tap_ring_ring2_macro_5 R0, _6 MY, flop MX
   try 4  sram_tap_ring_ring2_macro_5 R0, _6 MY, flop R180 (r23's)

Instance by instance, the fourth try's database equals r24's apart from the
two buffers, as r23's did, and its nets are the same. The later stages
(global route, detailed route at twelve threads, route repair, fill and
GDS) then gave the wire length of r19 and r23 exactly:

::

   r27  Total wire length = 601709 um.   Total number of vias = 840882.
   r24  Total wire length = 600780 um.   Total number of vias = 840581.

No ``signoff`` run was made on this first stepping, which release 1.0
signed off as r19 and r23.

Second stepping
---------------

``make eco`` started at 23:49 UTC. Its first round started from 33 pins over
75 ps, as r20's did, added 26 cells on 43 nets (r20: 26), buffered no port
net and split one load (``wire29756/A``, which r19 also had). Its route ran
in one attempt, with no DRT-1231 on this outcome, and ended with no marker
(389, 229, 225, 0). The second round started from 4 pins over 75 ps (r20: 4)
and added 4 cells on 6 nets. The session stopped during that round's route,
which ended that session, so r27's second stepping was neither finished nor
signed off then. Its build folder kept every finished stage.

End of the run
--------------

The next session resumed ``make eco`` at 01:02 UTC in a new clone of commit
b184674, whose flow and ECO scripts equal those of 89519e9; the content
stamps took every finished stage as built and the second round started from
its extraction. Its route ran in one attempt and ended with no marker:

::

   eco route: 4 pins over the transition limit, worst hold 5.1 ps, worst setup 9.8 ps
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   eco route: 0 port nets buffered next to their ports
   eco route: 4 cells added, 0 resized, 0 moved, 6 nets to route
   eco route: detailed route done in 1 attempts
       Completing 100% with 0 violations.

The release run r28, started beside it at 01:01 UTC from a clean checkout of
b184674, came out of its clock repair with r23's outcome (``_5`` R0, ``_6``
MY, the flop R180), so r28 builds the second stepping from that outcome with
the same scripts and signs it off under ``--release``. r27 was therefore
stopped at 01:42 UTC once its second round was written, before its third
round's route would have met r28's detailed route on the machine's memory.
r27's second stepping was not finished and has no ``signoff`` run of its
own; its build folder keeps its first two rounds.
