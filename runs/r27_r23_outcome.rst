Run r27: the second stepping from a first stepping with r23's outcome
=====================================================================

Run r27 builds a first stepping with the outcome of r19 and r23, and the
second stepping from it with the current ECO scripts, so that both outcomes
of the first stepping (``runs/r26_clock_repair.rst``) have run them. It runs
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
which ended the run, so r27's second stepping was neither finished nor
signed off. Its build folder keeps every finished stage, and ``make eco``
starts again from the second round.
