Run r26: why the first stepping's clock repair has two outcomes
=================================================================

Run r26 repeats the clock repair stage (``flow/scripts/clock_repair.tcl``)
on r24's clock tree database (``6_1_tree.odb``), with dumps of the
placement after each command, to find why the chain buffers
``sram_tap_ring_ring2_macro_5`` and ``_6`` come out mirrored one way in r19,
r22 and r23 and the other way in r24 (run record r24). It ran on
the machine of r24, in a scratch folder outside the repository, one session
at a time.

Cause
-----

``optimize_mirroring``, the last placement command of the stage, decides it.
Up to and including the second ``detailed_placement`` the placement was the
same in all ten full runs of the stage, at one and at four threads, with the
kernel's address randomization on and off.

The chain places stages 4, 5 and 6 of ``ring.ring2.macro`` about 40.6 um
apart on the SRAM pin's x. The first ``detailed_placement`` moves all three
into the column at x 205.308 um, just west of the macro, in rows exactly 150
apart, so nets ``sram_clock_ring_ring2_macro_4`` and ``_5`` have the same
half-perimeter wire length (41,200 database units). ``optimize_mirroring``
mirrors ``_4`` first, for a gain. Mirroring ``_5`` or ``_6``, whichever is
tried first, then changes the wire length by exactly nothing (one net
501 units shorter, the next 501 longer), and the command keeps a mirror that
does not lengthen the wire. The other buffer then stays as it is. Both
results have the same total length, so the stage's log cannot tell them
apart.

The order in which the two are tried depends on memory addresses. In the
public OpenROAD source (``src/dpl/src/OptMirror.cpp``),
``OptimizeMirroring::run`` collects the nets in a ``std::unordered_map``
keyed by the net's pointer, copies it in iteration order and sorts the copy
by wire length alone with a sort that does not keep the order of equal
entries. ``findMirrorCandidates`` adds each net's instances in that order.
The net pages that ``read_db`` fills sit at the same distances from each
other in every session, but the pages of the nets that the stage makes
itself (``insert_taps``, ``repair_design`` and ``repair_timing``, net id
74,496 and up) do not: with one thread the address randomization moves
them, and with four threads the thread scheduling as well. A model of the
three steps, fed with each run's net addresses, gave the command's whole
candidate list (72,932 instances, from its ``opt_mirror`` debug messages) in
all seven runs checked, and predicted the outcome of six more. The installed
26Q2 build's own source was not read, but it prints the same debug messages.

Runs
----

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Address randomization
     - ``_5`` / ``_6``
   * - 3 full runs of the stage
     - 4
     - on
     - r24's, r23's, r23's
   * - 3 full runs
     - 1
     - on
     - r23's, r24's, r24's
   * - 2 full runs
     - 4
     - off
     - r23's, r23's
   * - 2 full runs
     - 1
     - off
     - r23's, r23's (the two runs equal, addresses equal)
   * - 40 runs of ``optimize_mirroring`` alone in a new session, on the
       pre-mirror databases of seven full runs
     - 1 and 4
     - on and off
     - r24's in all 40

A second tie flipped from run to run as well: the orientation of
``fetch.line_bank[3].data[11]`` (R180 or MX). The stage therefore gave four
different databases in ten runs, of which r23's and r24's are two.

What follows
------------

The first stepping tapes out from its base database, and a changed flow would
not rebuild r19's database, so the flow stays as it is. Running
``optimize_mirroring`` in a session of its own repeated in 40 runs, but only
because ``read_db`` happens to lay the nets out alike, and leaving it out
costs the 1.5% of wire length (7.75 mm) that it saves here; neither rebuilds
r19. Spacing the chain buffers apart would remove only this tie. A tie
broken by net id in the command itself would be a change to OpenROAD. Not
checked: whether the ``optimize_mirroring`` of detailed placement, which
also follows new nets, has the same tie, and whether later stages have other
address-dependent orders.
