Run r31: release 1.2, the release run (cut off)
===============================================

Run r31 is the release run of release 1.2. It builds the three levels,
``cygnus_ser``, ``cygnus_ser_eco`` and ``cygnus_ser_compact``, from a fresh
clone beside the project's locked limits, with an empty build folder under
``/var/cache``, by ``make signoff SIGNOFF_ARGS=--release``, on the machine of
runs r29 and r30. It takes longer than one session, and resumes in the same
clone and build folder: each stage whose inputs' content is unchanged is
kept by its content stamp.

What ran
--------

The run began at commit 89e260b. Before its sign-off step the clone was
moved on to commit 131223f, which adds the compact's figures of run r30 to
``runs/signoff.csv`` and changes the README, documents and run records
only, so no stage's inputs changed. The script builds before it signs off:

::

   make synth                                  13:36 to 13:37 UTC
   make -k -j2 eco compact                     13:37, going on when this record was written
     first stepping, floorplan to clock repair 13:37 to 13:56
     compact, floorplan to clock repair        13:37 to 13:56
     compact global route                      to 15:03
     first stepping global route               to 15:11
     compact detailed route                    15:03 to 15:44 (heavy lock)
     first stepping detailed route             15:46 to 16:26 (heavy lock), route repair to 16:30
     compact round 1                           16:31 to 17:34 (heavy lock)
     second stepping, eco stage                16:30 to 16:33, round 1 from 17:35 (heavy lock)
   make signoff SIGNOFF_ARGS=--release         not yet started

A detailed route, an incremental route or a ``signoff`` run takes the heavy
lock; the clone's lock file is a link to the lock of the working copy's
build folder, so that no two of them run at once on the machine's 47 GB,
whichever checkout starts them. Every stage ran at its pinned thread count.

Compact derivative
------------------

The compact repeats run r30 stage for stage. Its clock repair database,
written out as DEF, equals r30's byte for byte, and so do its global route
guides. Its route repair gave r30's figures and its first round r30's
changes, with the same stop on DRT-1231 and a clean second attempt:

::

   worst slack max 17.8
   worst slack min 3.9
   eco route: 2 cells added, 0 resized, 0 moved, 4 nets to route
   eco route: attempt 1 stopped on fetch.out_data\[55\]$_DFF_P_/SE; attempt 2 starts from build/cygnus_ser_compact/reports/round_1/eco_route_input.odb
   eco route: detailed route done in 2 attempts

The first round's database, written out as DEF, equals r30's byte for byte.

First stepping
--------------

Its clock repair gave neither r23's nor r24's outcome but a third of the
four that run record r26 lists: the ``ring.ring2.macro`` chain buffers as in
r23, and ``fetch.line_bank[3].data[11]`` mirrored the other way. The clock
repair database as DEF differs from r28's in that one line:

::

   - fetch.line_bank\[3\].data\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19332 152010 ) FS ;   (r28: S)

Its later stages therefore differ from r28's, and this run cannot show its
final DEF and netlist equal to r28's. Detailed route gave 601,531 um of wire
and no violation (r28: 601,709 um), and route repair left setup +9.1 ps and
hold +8.4 ps with no Vt swap (r28: +10.0 and +10.1 ps).

Second stepping
---------------

Its first round, on this first stepping, found 33 pins over 75 ps and added
18 cells on 30 nets; its first route attempt stopped on DRT-1231 at
``shifter.window_high[53]$_DFF_P_/SI``, and the second attempt routed it
(17:35 to 18:59). Round 2 was routing when this record was last written
(19:10 UTC).

Cut off
-------

The session stopped while round 2 was routing, and its machine was shut
down. At the start of the next session everything under
``/var/cache/cygnus_ser`` was gone: the run's build folder, and with it the
build folders of runs r28 and r30. Run r31
therefore never reached its second stepping's later rounds, the compact's
rounds 2 and 3, fill and GDS, the three ``signoff --release`` runs, the
project's checks, the views, ``make top-timing``, ``make margins`` or
``make clock-budget``. Release run r32 starts again from a new clone
(run record r32).
