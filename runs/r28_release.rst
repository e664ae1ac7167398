Run r28: release 1.1, the release run
=====================================

Run r28 is the release run of release 1.1. It builds both steppings from a
fresh clone of commit b184674 beside the project's locked limits, with an
empty build folder, by the one target ``make signoff
SIGNOFF_ARGS=--release``, on the machine of runs r24 to r27. There is no
separate ``--record`` run: ``--release`` holds the figures to
``runs/signoff.csv``, which release 1.0 recorded.

What ran
--------

::

   make signoff SIGNOFF_ARGS=--release    01:01 to 06:15 UTC
     first stepping (make gds)            01:01 to 03:05
     signoff --release, first stepping    03:05 to 03:31
     base-checks beside eco-signoff       03:32 to 04:09
     second stepping (make eco)           03:32 to 05:49
     signoff --release, second stepping   05:52 to 06:15, then make eco-changes
   make views-base                        04:09 to 04:13 (beside make eco)
   make views-eco, make top-timing        05:51 to 05:59 (beside the second stepping's signoff)
   make margins and make clock-budget     06:15 to 06:25, side by side
   signoff run --only drc --seed N        first stepping 03:09 to 05:11, second 05:52 to 06:57

The script that started ``make signoff`` was to run the four later checks
one after another once it ended. It was ended by hand at 04:46 UTC, with
``make signoff`` going on, and a second script ran each check as soon as
what it reads existed: the views and the top-level timing once the second
stepping's GDS was written, the margins and the clock budget, which read the
``signoff`` runs' SPEF and IR results, once ``make signoff`` had ended. Its
end shows no error line of ``make``, and each ``signoff`` run's last line is
given below. The DRC seed runs ran at the lowest priority, and their
processes were the first for the kernel to end were memory to run out; the
first stepping's fifth seed was stopped by hand at 03:49 UTC, when the
second stepping's first route, the idle power build and the seeds left
7.8 GB free, and run again at 04:20.

Every stage ran at its pinned thread count: four for OpenROAD, twelve for
the first stepping's router and eight for the second stepping's. Run r27's
resumed second round ran beside the first stepping's early stages until
01:42 UTC (run record r27).

First stepping
--------------

Its clock repair gave the outcome of r19 and r23 (run record r26):

::

   OUTCOME sram_tap_ring_ring2_macro_5 BUFx12f_ASAP7_75t_L 205308 127980 R0
   OUTCOME sram_tap_ring_ring2_macro_6 BUFx12f_ASAP7_75t_L 205308 168480 MY
   OUTCOME fetch.line_bank\[3\].data\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_R 19332 152010 R180

Detailed route then gave r23's wire length, and the final DEF and netlist
equal r23's byte for byte (the GDS differs in its header's date):

::

   Total wire length = 601709 um.
   Total number of vias = 840882.
   [INFO DRT-0199]   Number of violations = 0.
   route repair: 0 Vt swaps
   worst slack max 10.0
   worst slack min 10.1

``signoff --release`` on it:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cygnus_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks on it in ``make signoff`` all passed:

::

   scan-shift: PASS 9 chains, lengths 1552 1553 1552 1553 1553 1552 1553 1553 (core_clk) 118 (cfg_clk), ...
   four-state: PASS, 11 control outputs known in each of 200 cycles after reset
   layout_figures: 0 targets failed, figures in build/cygnus_ser/figures/figures.txt
   idle-power: idle 2.33 mW, load 28.2 mW, ratio 8.3% (limit 15%) PASS

Since the first stepping is r23's, its figures are r23's (and r19's), and
they differ from r24's, the other outcome, as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r28
   * - Setup at SS
     - +10.1 ps
     - +10.0 ps
   * - Hold at FF and at SS
     - +10.0 and +34.5 ps
     - +10.1 and +35.2 ps
   * - Worst data transition at SS
     - 98.4 ps (``hold28297/A``)
     - 90.4 ps (``ring.ring2.macro/wd_in[79]``)
   * - Clock transition (``signoff``)
     - 44.2 ps
     - 45.4 ps
   * - Port register skew
     - 40.2 ps
     - 39.8 ps
   * - Mean ``core_clk`` insertion at SS, ``signoff`` and ``make figures``
     - 364.9 and 391.9 ps
     - 365.8 and 392.9 ps
   * - SRAM clock lead at SS
     - 54 to 103 ps
     - 55.9 to 102.9 ps, 3 of 16 within 40 to 60 ps
   * - Placed cells
     - 82,410
     - 82,405
   * - Wire length
     - 600,780 um
     - 601,709 um

Second stepping
---------------

``make eco`` ran its three rounds as r20, r23 and r27 did, each route in one
attempt with no marker left:

::

   round 1  eco route: 33 pins over the transition limit, worst hold 5.1 ps, worst setup 10.1 ps
            eco route: 0 port nets buffered next to their ports
            eco route: 1 loads buffered halfway along their wires
            eco route: 26 cells added, 0 resized, 0 moved, 43 nets to route
            eco route: detailed route done in 1 attempts
   round 2  eco route: 4 pins over the transition limit, worst hold 5.1 ps, worst setup 9.8 ps
            eco route: 4 cells added, 0 resized, 0 moved, 6 nets to route
   round 3  eco route: 1 pins over the transition limit, worst hold 5.1 ps, worst setup 9.7 ps
            eco route: 2 cells added, 0 resized, 0 moved, 3 nets to route
            [INFO DRT-0199]   Number of violations = 0.     (103, 98, 4, 4, 0)

Its final DEF and netlist equal those of r23's second stepping, built by
release 1.0's ECO scripts, byte for byte. On this outcome the port buffers,
the fixed over-limit report and the route attempts in sessions of their own
change nothing.

::

   added 32
   moved_pct 0.000
   PASS added_pct 0.039 at most 2
   eco_changes: PASS
   PASS  frozen       6 of 6 items passed, 319 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cygnus_ser_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures against r25's, the second stepping from r24's outcome:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r28
   * - Setup at SS
     - +9.5 ps
     - +8.3 ps
   * - Hold at FF and at SS
     - +4.4 and +29.9 ps
     - +3.8 and +30.2 ps
   * - Worst data transition at SS
     - 74.9 ps (``place18492/A``)
     - 74.9 ps (``_075892_/B1``)
   * - Added instances and Vt swaps
     - 40 (0.049%), 70
     - 32 (0.039%), 64
   * - Static IR drop, VSS
     - 1.82%
     - 1.81%

Project checks
--------------

::

   PASS views of cygnus_ser: 0 failed
   PASS views of cygnus_ser_eco: 0 failed
   top timing: PASS, 4 sessions                (80 groups; the top 2.1 to 4.4 ps below the block)
   PASS supply-induced jitter at most 16.8 ps, 20.0 ps allowed   (both steppings; registers 14.1 ps)
   0 SRAM slacks at or below zero in the nominal and lead-chain cases, 16 with the SRAM models scaled to the corner

``make top-timing`` passed with the view corrections as they stand, which
were set from r24 and r25 with 3 ps added. In ``make margins`` the worst
read setup is +24.2 ps nominal and +19.6 ps with the chains 5% slow
(``walker.descriptor_bank[1]``; r24: +22.9 ps), the worst input hold at FF
+31.8 and +26.8 ps in the two steppings. With the SRAM models scaled to the
corner, eight SRAMs' read data misses setup at SS in each stepping, down to
-63.6 ps at ``walker.descriptor_bank[1]`` (r24 and r25: -58.4 ps), which
the known weaknesses list.

DRC seeds
---------

``signoff run --only drc --seed N``, each with its own ``--out``:

::

   first stepping   seeds 1 to 10   pass, 0 violations each, 35,313 to 37,481 stock markers
                    with the release run's own: 237 of the die's 442 windows
   second stepping  seeds 1 to 10   pass, 0 violations each, 35,298 to 37,476 stock markers
                    with the release run's own: 238 windows

The second stepping's seeds ended at 06:57 UTC.
