Run r33: the steppings' flow against release 1.1's, from one clock repair
=========================================================================

Run r33 shows whether the first and second steppings still build as in
release 1.1 now that the flow takes its settings by level. Release run r28's
build folders, which held release 1.1's databases, were lost with the machine
after run r31 (run record r31), so release 1.1's flow is built again instead:
a clone of r28's commit, b184674, with a build folder of its own under
``/var/cache``, beside release run r32's clone of commit 8cc636e, on the
same machine and at the same pinned thread counts.

The clock repair stage has four outcomes that depend on memory addresses
(run record r26), so the two flows cannot be expected to give the same
outcome in two runs. Release 1.1's flow therefore builds its stages up to
and including the clock repair on its own, and each database is compared
with r32's as DEF; from global route on it runs from r32's clock repair
database, copied into its folder, so that both flows continue from the same
outcome.

Up to the clock repair
----------------------

The synthesized netlists are equal but for the clone's path in the ``src``
attributes (``/work/r28ref/`` against ``/work/release13/``), which the
layout stages do not read. Written out as DEF with ``write_def``, the
databases of the two flows compare as follows:

::

   2_floorplan  equal
   3_taps       equal
   3_pdn        equal
   4_gpl        equal
   5_dpl        equal
   6_1_tree     equal
   6_cts        4 lines differ: the two ring2 chain buffers
                r32:    sram_tap_ring_ring2_macro_5 N,  _6 FN   (r23's)
                b184674: sram_tap_ring_ring2_macro_5 FN, _6 N   (r24's)

Both clock repairs left ``fetch.line_bank[3].data[11]`` mirrored ``FS``,
where r23 and r28 have it ``S``. Neither run gave r23's outcome: r32's is the
third outcome that r31 also had, and release 1.1's flow gave a fourth one,
r24's buffers with the register ``FS``.

From the same clock repair
--------------------------

::

   7_grt        DEF equal, route guides equal byte for byte
   8_drt        DEF equal (601,531 um, 0 violations in both)
   8_repair     DEF equal
   final        DEF, netlist and power netlist equal byte for byte
   eco 8_vt     DEF equal (the second stepping's Vt swaps)

Release 1.1's flow ran global route, detailed route, route repair and the
finish stage in its own folder (19:54 to 23:42 UTC; its detailed route
waited for the heavy lock until 22:46). Release run r32 had not yet run its
first stepping's finish stage, which ``make signoff`` runs before its sign-off,
so the finish stage of the current flow (commit 8cc636e, its
``flow/scripts/finish.tcl`` with ``FLOW_LEVEL=cygnus_ser``) ran once on r32's
route repair database in a scratch folder, and its final DEF, netlist and
power netlist equal those of release 1.1's flow byte for byte.

So on one clock repair outcome the current flow gives the first stepping
that release 1.1's flow gives, through its final database. r28's own final
database is not at hand to compare with, and r32's outcome is not r23's, so
this run does not show r32's first stepping equal to r28's: the two differ
in the one register's orientation and all that follows from it.
