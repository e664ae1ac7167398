Run r23: the release run from a clean checkout
==============================================

Run r23 builds release 1.0 from a fresh clone with an empty build folder,
on a machine whose cache held nothing of earlier runs. It repeats run r22,
which a session's end stopped in the second stepping
(run record r22).

What ran
--------

::

   make gds                              (commit 4a667cc, 02:13 to 04:24 UTC)
   make signoff SIGNOFF_ARGS=--record    (commit 5d0fa96, 04:24 to 07:12 UTC)
   make views-base                       (commit 5d0fa96, 05:23 to 05:28 UTC)
   make views                            (commit 5d0fa96, 07:12 to 07:16 UTC)

``make gds`` was started first, on the commit of the time, so that the
first stepping's two hours were not lost while the ``signoff`` target was
rewritten. Before it ended the clone was fast-forwarded to 5d0fa96, whose
only changes against 4a667cc are the ``signoff`` target (the first
stepping's checks beside the second stepping's build), the way a stamp is
written (a temporary file of its own; same content), run records and the
README. No stage's command or input changed, and no stage was built again
after the fast-forward. ``make views-base`` ran beside the end of the
second stepping's first round (at most 1.7 GB beside the route's 31.7 GB),
so that only the second stepping's views were left for ``make views``.
Every stage ran at its pinned thread count: four for OpenROAD, twelve for
the first stepping's router and eight for the second stepping's.

The databases of r19 and r20 are not on this machine any more, so r23 is
compared with them through what was committed: ``runs/signoff.csv``
(``--record`` writes every figure of both ``signoff`` runs there), the feed
points (``make sources`` fails if they change) and the figures in the run
records and the README.

First stepping
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Against r19
   * - synthesis
     - 02:15
     - 65,001 cells and 16 macros, 65,017 instances
   * - floorplan, taps, power grid
     - 02:17
     -
   * - global and detailed placement
     - 02:25
     -
   * - clock tree and its repair
     - 02:30
     -
   * - global route with repair
     - 03:31
     - +4.7 ps setup and +13.1 ps hold, as r19
   * - detailed route (twelve threads, 45 minutes, 30.9 GB at its peak)
     - 04:18
     -
   * - routed repair, fill, GDS
     - 04:24
     -

``signoff`` on the first stepping (04:25 to 04:48)::

   SIGNOFF PASS cygnus_ser: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote its 21 figures to ``runs/signoff.csv`` and left the file
unchanged, so every figure equals r19's. ``lock`` is not applicable in a
clone that has no locked copy beside it (r19 passed it). The feed points
equal the committed ones. The project's checks gave::

   four-state: PASS, 11 control outputs known in each of 200 cycles after reset
   scan-shift: PASS 9 chains, lengths 1552 1553 1552 1553 1553 1552 1553 1553 (core_clk) 118 (cfg_clk)
   idle-power: idle 2.33 mW, load 28.2 mW, ratio 8.3% (limit 15%) PASS

and ``make figures`` failed as in r19, on 13 of the 16 SRAM clock leads,
which stand in ``signoff/pending``; its SLVT share (6.66%), hold-buffer
share (2.41%, 3,781 buffers) and mean core_clk insertion at SS (392.9 ps)
equal r19's.

Memory beside the second stepping
---------------------------------

Commit 5d0fa96 ran the first stepping's ``signoff`` run beside the second
stepping's first round. The Vt stage ended at 04:27, and when the round's
incremental route had grown to 26 GB (04:41) the machine had about 5 GB
left, with ``signoff`` at about 17 GB (its own process 7.4 GB, extraction
tiles up to 5.5 GB, timing and DRC workers). The route was paused (SIGSTOP)
from 04:41 to 04:51, until ``signoff`` had ended, and then continued; a
paused process keeps its memory and its state, and the router has no time
limit in its recipe. The project's own checks then ran beside the route
at under 4 GB (``make figures`` 3.5 GB, the Verilator build 2.2 GB), 38 GB
in all at the most. That figure also holds a mistaken run: a scratch copy
of the repository, meant for the stubbed test below but started without
its stubs, ran synthesis to the clock tree's repair in a folder of its own
from 04:52 to 05:08, beside the route, until it was stopped; it took
processor time from the route as well, and touched nothing of r23's
folder. From this, commit 9792027 runs the first stepping's ``signoff`` alone
and only its project checks beside the second stepping. That order was
checked with every tool replaced by a stub (the order of the steps, the two
branches side by side, and a failing check that fails the target while the
other branch goes on), not by a full run.

Second stepping
---------------

The Vt stage (extraction of the first stepping's routed database, then the
Vt swaps) ran from 04:24 to 04:27. The three rounds then gave r20's
counts, by each round's own reading at its start and the router's marker
counts of each pass:

.. list-table::
   :header-rows: 1

   * - Round
     - Ended (UTC)
     - Pins over 75 ps at start
     - Cells added
     - Nets routed
     - Router markers, last pass
   * - 1
     - 05:26 (route paused ten minutes, above)
     - 33
     - 26 (one of them a halfway buffer)
     - 43
     - 0 (389, 229, 225, 0)
   * - 2
     - 06:18 (route 35 minutes, 32.5 GB at its peak)
     - 4
     - 4
     - 6
     - 0 (151, 137, 137, 0)
   * - 3
     - 06:53 (route 36 minutes, 33.3 GB at its peak)
     - 1
     - 2
     - 3
     - 0 (103, 98, 98, 4, 4, 0; r20's record lists the last four)

Unlike r20, where the second round's output was copied to the name that the
third round reads, every round here was built from its own inputs.

Fill and GDS ended at 06:55. ``signoff`` on the second stepping (06:55 to
07:12) gave::

   SIGNOFF PASS cygnus_ser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +8.3 ps at SS, hold +3.8 ps at FF (10 ps uncertainty), 115.8 mW
and 11,447 um2 of cells, as r20; ``--record`` left ``runs/signoff.csv``
unchanged again. ``lock`` is not applicable in the clone, as above (r20
passed it). ``make eco-changes`` counted 32 instances added (0.039% of
82,421), none removed or moved, and 64 Vt swaps, as r20.

``make signoff`` ended at 07:12 with exit status 2, because ``make figures``
failed on the SRAM clock leads (above); every other check passed.

Views
-----

``make views`` ran from 07:12 to 07:16: it found the first stepping's views
up to date and built the second stepping's in 3 min 30 s in one job, with
nothing beside it. Both view checks passed::

   PASS views of cygnus_ser: 0 failed
   PASS views of cygnus_ser_eco: 0 failed

The two pin order files are equal apart from the design name. The whole
run, from the empty build folder to the last view, took 5 h 2 min (02:13
to 07:16 UTC), with the route paused for ten minutes of it.

What was not run
----------------

- r23 does not compare its databases with r19's and r20's instance by
  instance, since those databases are gone; the comparison is through the
  committed figures, as above.
- The ``signoff`` target of commit 9792027 was not run end to end (above).
