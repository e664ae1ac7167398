Run r32: release 1.2, the release run (in progress)
===================================================

Run r32 is the second release run of release 1.2, after run r31 was cut off
with its build folder lost (run record r31). It builds the three levels,
``cygnus_ser``, ``cygnus_ser_eco`` and ``cygnus_ser_compact``, from a fresh
clone of commit 8cc636e beside the project's locked limits, with an empty
build folder under ``/var/cache``, on the machine that the session found
after r31's was shut down. Commit 8cc636e differs from r31's 131223f in the
README, documents and run records only. CI (``.ci/run`` on a clean clone
with an empty HOME) passed on 8cc636e on this machine in 18 min 39 s.

What ran
--------

The script builds before it signs off, as r31's did:

::

   make synth                                  19:31 to 19:33 UTC
   make -k -j2 eco compact                     from 19:33
     both levels, floorplan to clock repair    19:33 to 19:52
     compact global route                      to 21:06
     first stepping global route               to 21:13
     compact detailed route                    21:06 to 21:58 (heavy lock), route repair to 22:02
     first stepping detailed route             21:58 to 22:45 (heavy lock), route repair to 22:50
     second stepping, eco stage                to 22:53
     compact round 1                           23:35, its second route attempt going at 01:03 (heavy lock)
     second stepping round 1                   waiting for the heavy lock at 01:03
   make signoff SIGNOFF_ARGS=--release         not yet started

A detailed route, an incremental route or a ``signoff`` run takes the heavy
lock, which the clone shares with the working copy's build folder and with
run r33's clone, so that no two of them run at once on the machine's 47 GB.
Every stage ran at its pinned thread count.

First stepping
--------------

Its clock repair gave the same outcome as r31's: the ``ring.ring2.macro``
chain buffers as in r23 and r28, and ``fetch.line_bank[3].data[11]``
mirrored ``FS`` where r28 has it ``S`` (run record r33 gives the DEF
comparison). Its later figures repeat r31's:

::

   clock repair:   worst slack max 12.6, min 4.5
   global route:   worst slack max 6.0, min 13.4
   detailed route: Total wire length = 601531 um, 0 violations   (r31 601,531; r28 601,709)
   route repair:   worst slack max 9.1, min 8.4                  (r31 +9.1/+8.4; r28 +10.0/+10.1)

Compact derivative
------------------

Its clock repair gave r30's slacks, but from global route on the compact
differs from r30 and r31:

::

   clock repair:   worst slack max 10.2, min 5.0   (r30 10.2, 5.0)
   global route:   worst slack max 5.4, min 8.8    (r30 5.6, 8.5)
   detailed route: Total wire length = 584290 um, 0 violations   (r30 584,125)
   route repair:   worst slack max 13.3, min 3.9   (r30 17.8, 3.9)

r30's and r31's databases were lost with their build folders, so r32's
cannot be compared with them as DEF. The compact's clock repair has ties of
its own: run again twice from r32's clock tree database in a scratch folder
of the working copy, at four threads, it gave r32's database once and once a
database whose DEF differs in two mirrored cells (an ``INVx2`` at
116.964 157.140 um and ``ring.write_data[0]``, ``N``/``FN`` and ``S``/``FS``).
So the compact, like the first stepping (run record r26), has more than one
clock repair outcome, and r31 repeated r30 byte for byte because its
outcome happened to be r30's. Which stage first parted r32 from r30 is not
known.

Its first round found what r30's found, in the same place, and stopped on
DRT-1231 at another pin:

::

   eco route: 18 pins over the transition limit, worst hold 3.9 ps, worst setup 13.3 ps   (r30: 17, 3.9, 17.8)
   eco route: clkbuf_leaf_28_port_net_core_clk_regs/A is over the limit behind clkbuf_2_3_1_port_net_core_clk_regs/Y, buffered at 104.5535 47.385000000000005
   eco route: 2 cells added, 0 resized, 0 moved, 4 nets to route
   eco route: attempt 1 stopped on encoder.a_value\[197\]$_SDFF_PP0_/D; attempt 2 starts from build/cygnus_ser_compact/reports/round_1/eco_route_input.odb

Not yet run
-----------

When this record was last written (01:03 UTC) the compact's first round was
on its second route attempt. The second stepping's rounds, the compact's
rounds 2 and 3, fill and GDS of all three levels, the three
``signoff --release`` runs, the project's checks, the views,
``make top-timing``, ``make margins`` and ``make clock-budget`` had not
run. The run resumes in the next session in the same clone and build
folder, if that folder is still there.
