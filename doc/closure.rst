Cygnus-SER closure notes
========================

These notes say how the figures of the README were reached, what each project check was seen to
fail on, how the RTL freeze came about, and each known weakness in full. The run records in
``runs/`` give each run's own report lines; a run is named here by its number, as in the run
records' titles.

Compact derivative
------------------

Release 1.2 adds the compact derivative, ``cygnus_ser_compact``: the first stepping's synthesized
netlist on a 239.544 x 160.920 um die (38,547 um2, 1.4886 wide over high), built with the second
stepping's limits and no ECO after it. The plan's section The compact derivative derives it, and
the design review's cases 28 to 37 give the faults found in it.

- The flow is shared. Each stage reads the level's settings (``flow/levels/``), and the compact's
  differ in the outline, the frame stack's place, the density, the clock tree options, the repair
  aims and the held port nets. The first stepping's settings are the old values, and with them its
  floorplan, taps, grid, placements and clock tree databases equal release run r28's byte for byte.
  Its clock repair has the outcomes of run record r26; its seventh repeat in run r30 gave r28's
  database byte for byte, and global route on it gave r28's DEF and route guides byte for byte
  (the database file itself differs). Its detailed route and later stages were not repeated on
  that database. In release runs r31 and r32 the clock repair gave a third of run r26's outcomes
  (one register mirrored the other way), so neither can show the final DEF and netlist equal to
  r28's (run records r31 and r32), and r28's own databases were lost with r31's build folder. Run
  r33 rebuilt release 1.1's flow from its commit beside r32: its floorplan to clock tree databases
  equal r32's, and from r32's clock repair database its global route, detailed route, route repair
  and final DEF and netlist equal the current flow's byte for byte (run record r33).
- The compact's trials (run record r29) fixed the frame stack at the pocket's east end and a
  density of 0.66. Timing-driven global placement reverts after a divergence in every setting that
  keeps its repair, which stays (design review, case 34).
- The first build, r29, failed ``signoff`` only on clock pins, because the tree builder gave the
  fetch unit's gated tree one level fewer than in the first stepping. Branch-point buffers beyond
  20 um and a repeater halfway along the ``core_clk`` trunk mended it (run record r29).
- After the route repair's Vt swaps the compact runs the second stepping's buffering and
  incremental route in three rounds on its own database, and its input port nets are held through
  every repair so that each port drives its port buffer alone (``make port-buffers``).
- The compact's view corrections are its own database's measurement plus 3 ps, so each of its port
  groups needs more than about 3 ps of setup in the block, counted as the top counts it, from the
  mean register arrival. The block's constraints count the same budgets from a register near the
  mean, and on r36's layout they gave ``scan_out[2]`` 26.4 ps where the top's count gave 2.6 ps, so
  no stage saw it and the top read -0.6 ps (release run r37). A port margin stage after the rounds
  (``flow/scripts/port_margin.tcl``) therefore times the port paths as ``make top-timing`` times
  the block and moves each data cell of a port path under 10 ps at SS to the next faster Vt of the
  same size, which moves no pin or wire. On r36's layout it moved the ten LVT buffers of that path
  to SLVT, and no port path was left under 10 ps (run record r38). The steppings' port groups kept
  10.1 ps at least in the block in r37, and their layouts have no such stage.
- Run r30 built the mended tree. Its first routed round split one clock load and buffered one
  data net, rounds 2 and 3 found nothing left, and ``signoff`` gave SIGNOFF PASS with setup
  +15.5 ps at SS, hold +3.8 ps at FF and +29.7 ps at SS with 10 ps of uncertainty, data transition
  74.9 ps, clock transition 36.4 ps, port register skew 34.1 ps and IR drop 1.45%. Every project
  check passed on it, and its ``--record`` run wrote the compact's figures (run record r30).

Layouts of the frozen RTL
-------------------------

- Release run r34 built the three levels of RTL cab746f. Its first stepping left 15 clock pins over
  60 ps at SS after its route repair, unseen by the flow because OpenSTA applies the SDC's clock
  transition limit to no pin, and its compact missed setup by 367.4 ps at global route on the read
  data (run record r34). Neither was signed off.
- The flow now measures clock pins itself, the first stepping's tree takes branch-point buffers and
  long-wire repeaters, and three routed rounds follow every level's route repair (the plan, Clock
  tree and Repair margins). The compact keeps the rows under its read pins free at global
  placement (the plan, Pins).
- Run r35 rebuilt the first stepping. Its first round split eight loads, five of them clock loads,
  and buffered three port nets, and ``signoff`` gave SIGNOFF PASS under ``--release`` with setup
  +7.8 ps at SS, hold +4.0 ps at FF and +30.4 ps at SS, data transition 97.9 ps, clock transition
  41.0 ps at TT, port register skew 46.6 ps and IR drop 1.10%. Its project checks pass (run record
  r35).
- On r35's first stepping alone, the views, the SRAM margins and the clock budget pass. The
  top-timing check failed four input groups by 4.6 to 6.1 ps with release 1.1's view corrections;
  measured without corrections, r35's views are up to 10 ps more optimistic than release 1.1's, and
  each correction is now the larger of the two (integration notes, View corrections), with which
  the check passes (run record r35).
- The compact (run r36) ended its route repair at setup -17.1 ps on the job unit's carry chain. Its
  first routed round split 12 clock loads and closed setup (+11.6 ps), its second split 9 more and
  added 12 hold buffers, and its third found nothing (run record r36). In release run r37 it gave
  SIGNOFF PASS under ``--release``, but ``make top-timing`` failed its ``scan_out`` setup group at
  SS: -0.6 ps at the top on its views against +2.6 ps in the routed block. A port margin stage now
  follows its rounds (Compact derivative, above), and run r38 signed it off again with it.
- The second stepping on r35's first stepping ended its first round with 10 router markers, which
  its second round's route cleared, and its third round routed clean; a route clean-up stage and a
  load split by extraction now follow its last round (Second stepping, below). With the split's
  first form, a buffer in series, it failed setup by 24.7 ps in release run r37; with a clone of
  the driver it gave SIGNOFF PASS under ``--release`` (run record r37).
- Release run r38, ``make signoff SIGNOFF_ARGS=--release`` at commit a9520bc, signed the three
  levels off together and ran every check across them (run record r38).

Release 1.1
-----------

Release 1.1 changes neither the frozen RTL nor a stage of the first stepping's flow. It settles the
following.

- The second stepping builds clean from r24's first stepping. In r24 five pins on the nets of the
  input ports ``job_data[33]`` and ``job_data[25]`` stayed over 75 ps, because ``repair_design`` models
  the wire to a port's load by its Steiner tree (3.2 fF) while the router had taken it round the
  crowded pins of the west edge (11.3 fF), and the load splitting needs a driver pin. A port net
  over the limit now gets a buffer next to its port. The ECO's report of the pins over the limit
  had also named only the worst pin, because ``sta::with_output_to_variable`` runs only its first
  argument. Each route attempt now runs in a session of its own from the round's database, and in
  r25 the second attempt after DRT-1231 routed clean where r24's retry left 163 markers
  (run record r25).
- The first stepping has more than one outcome, and the two that were built are both signed off
  (r19 and r23 in release 1.0, r24 and r28 in release 1.1). Its clock repair stage ends with ``optimize_mirroring``, which breaks a tie of equal
  wire length between two chain buffers of ``ring.ring2.macro`` in the order of a hash table keyed by
  net pointers, and the stage's new nets land at other addresses in every session
  (run record r26). The first stepping tapes out from its base database and no
  changed flow would rebuild r19's, so the flow stays as it is. The integration notes give both
  outcomes' figures and what the top receives.
- ``make top-timing`` measures the mean register arrival and the insertion on the database whose
  views it times, and holds the top's slack, with the view corrections of the integration notes,
  to the routed block's own slack under the same budgets. Without the corrections the views give
  up to 36.0 ps more setup slack and 56.5 ps more hold slack at SS than the block.
- The interface note's "Requests that meet" states what the ports show: the access goes first from
  the edge at which ``job_ready`` falls for it, and either order is allowed before it.
- The block's clock requirements are the ones that ``signoff`` judges. The mean insertion (392.9 ps
  at SS by ``make figures`` in r28, 391.9 ps in r24, against about 300 ps) and the SRAM clock lead
  (55.9 to 102.9 ps in r28, 54 to 103 ps in r24, against 40 to 60 ps) are construction aims of the tree, which ``make figures`` reports and does not judge,
  because what each protects is shown to hold: every SRAM pin keeps positive slack with the lead
  chains derated 5% either way (``make margins``), the 30 ps of setup uncertainty covers the
  supply-induced jitter of the as-built tree (``make clock-budget``, the plan's Clock uncertainty),
  and the integration notes give the mean register arrival that the port budgets count from, with
  the rule for aligning it at the top. Both figures stay among the known weaknesses.
- Every figure on a path into or out of an SRAM, the load window's power and the IR drop are
  estimates, because the kit's SRAM macros have one abstract typical view for every corner and no
  drawn layout. With the SRAM models scaled to the corner as the kit's own cells scale, read data
  of eight SRAMs misses setup at SS by up to 63.6 ps in r28 (58.4 ps in r24 and r25; known
  weaknesses).
- The release run r28 built both steppings from a clean checkout of the release commit with
  ``make signoff SIGNOFF_ARGS=--release``. Its clock repair gave the outcome of r19 and r23, its
  first stepping's DEF and netlist equal r23's byte for byte, and its second stepping, built with
  the current ECO scripts, equals release 1.0's r23 second stepping byte for byte as well (33, 4
  and 1 pins over 75 ps, 26, 4 and 2 cells, no port net, no DRT-1231, no marker left). The port
  buffers, the fixed report and the route attempts in sessions of their own therefore change
  nothing on that outcome. The other outcome's second stepping is run r25's. Run r27, which had
  rebuilt r23's outcome by hand to show the same, was stopped after its second round once r28
  came out so (run records r27 and r28).
- ``signoff run --only drc --seed N`` for N from 1 to 10 found nothing beyond the stock classes on
  r24's first stepping (233 of the die's 442 windows covered together), on r25's second stepping
  (234 windows) and on r28's first stepping (237 windows with the release run's own), and on r28's second
  stepping (238 windows). The ``signoff`` runs themselves check 89 windows each.

Make targets
------------

Every target of the ``Makefile`` that a user runs, with what it does. ``make ci`` is the test command
that CI runs.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make model``
     - Model tests, including the check that ``tests/cases`` equals the generator's output
   * - ``make cases``
     - Regenerates ``tests/cases`` from the model
   * - ``make bench``
     - ``signoff`` lock, design and bench checks
   * - ``make function``
     - The bench with coverage and mutants
   * - ``make four-state``
     - Icarus four-state run: no control output unknown after both resets
   * - ``make synth``
     - ORFS synthesis at the WC corner
   * - ``make floorplan``, ``make place``
     - Floorplan and power grid, then placement with scan stitching
   * - ``make timing-placed``
     - Placed timing at SS
   * - ``make cts``
     - Clock tree, SRAM clock taps, and setup and hold repair at SS and FF
   * - ``make route``
     - Global route with repair, then detailed route
   * - ``make route-repair``
     - Repair on the routed database by Vt swaps (transition, hold, SRAM clock lead), from a SPEF extracted in its own session
   * - ``make final``, ``make gds``
     - Fill and the hand-off views (database, DEF, netlists), then the GDS
   * - ``make ci-flow``
     - Flow through global placement with its checks
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make compact``, ``make compact-STAGE``
     - The compact derivative to GDS in ``build/cygnus_ser_compact``, or one of its stages (``make compact-place``); the same as ``make LEVEL=cygnus_ser_compact gds`` or ``STAGE``. Its flow adds three rounds of buffering and incremental route after the route repair, then the port margin stage (Vt swaps on port paths under 10 ps of setup at SS, counted from the mean register arrival)
   * - ``make compact-ci``
     - ``ci-flow`` and ``early`` on the compact (in ``make ci``)
   * - ``make trial-route``
     - A global route of the detailed placement with timing at SS, to judge an outline before the clock tree
   * - ``make port-buffers``
     - Each input port's only load is its port buffer, within the level's pin reach (the compact derivative)
   * - ``make picture``
     - The placement picture ``runs/placed.png``, from the detailed placement. The routed pictures in ``runs/`` were drawn by the same two scripts from the final database (``PICTURE_ODB``), with fill left out
   * - ``make scan-shift``
     - Scan shift simulation through every chain of the final netlist (Icarus)
   * - ``make figures``
     - SLVT share, hold-buffer area and clock transition, judged; utilization, clock insertion, skew, each SRAM's clock lead and the ECO's sizes, reported; reads the SPEF that ``make signoff`` extracts
   * - ``make idle-power``
     - Idle against full-load standard-cell power from the workload run's two windows (Verilator, OpenSTA); reads the SPEF that ``make signoff`` extracts
   * - ``make sources``
     - Writes the IR feed points from the final M7 straps and fails if they changed
   * - ``make eco``
     - The second stepping: Vt swaps on a copy of the routed database with the second stepping's constraints, three rounds of buffering and incremental route where misses are left, the route clean-up of the router's markers left, the load split by extraction, fill and GDS
   * - ``make eco-changes``
     - Added and moved instances of the second stepping against the base (at most 2% and 5%)
   * - ``make eco-signoff``
     - ``signoff run signoff/cygnus_ser_eco.toml`` and the change count
   * - ``make views``
     - Hand-off views of the three levels in ``build/views/`` (database, GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDCs, pin order). It builds a missing final database first
   * - ``make margins``
     - Each SRAM's lead and setup and hold slack in every level, as signed off, with the lead chains derated 5% either way, and with the SRAM models scaled to the corner (``build/margins/summary.txt``)
   * - ``make clock-budget``
     - Supply-induced jitter on every clock path of every level at SS against the setup uncertainty's share (the plan, Clock uncertainty)
   * - ``make top-timing``
     - Each stepping's routed block timed flat, then a small top on its SS and FF Liberty views with the view corrections, both with the fabric clocked at the mean register arrival measured on that database; every group must meet, and the top may not see more than 1 ps more slack than the block
   * - ``make eco-route-test``
     - The second stepping's pin access check, port buffers and route retry on a small routed block (in ``make ci``)
   * - ``make signoff``
     - Synthesis, then two branches side by side: the steppings (the first to GDS, ``make sources``, ``signoff``, then its project checks beside the second stepping's build, ``signoff`` and change count) and the compact (to GDS, ``make sources``, ``signoff``, its project checks and ``make port-buffers``). A detailed route, an incremental route and a ``signoff`` run each take the heavy-job lock ``build/.heavy.lock``, so that no two of them (about 30, 32 and 17 GB) run at once. The views, ``make top-timing``, ``make margins`` and ``make clock-budget`` of all three levels follow. Every check runs, and the target fails if any failed. ``SIGNOFF_ARGS=--release`` signs a release off

Line count
----------

``LINE_COUNT`` is 4: at 2 the block has 63,000 cells but the lowest scalar figure falls to 162, and
at 3 to 652, because three slot lines and the bitmap line in use no longer fit (run r34, measured
with the bench on the frozen RTL with the parameter changed in a scratch copy). The specification's size of about 50,000 cells is an estimate; the plan
is corrected to about 66,500 cells at ``LINE_COUNT`` 4, and the locked ``cells`` limit is a ceiling that
the design meets. Two to six lines are accepted, and the scalar figure holds at the chosen four.

Second stepping
---------------

The second stepping is a timing ECO on the first stepping's routed database (``eco/``), the
database of the first stepping's last routed round. Its constraints (``eco/cygnus_ser_eco_*.sdc``)
differ from the base's only in 10 ps of hold uncertainty and a 75 ps transition limit. It swaps Vt
on a copy of that database with the SRAM clock trim off, so that the clock tree stays as placed. Where misses are left, it buffers
and sizes with the clock network held, places only new and resized cells, removes the wires of the
changed nets and routes them again incrementally (``eco/eco_route.tcl``), then fills and streams the
GDS. Its sign-off configuration holds a ``[frozen]`` table against the base's final database. The
RTL and the base's scripts are unchanged, so ``make gds`` still rebuilds the first stepping.

The base is built for it: global route repairs transitions to 70 ps and hold to 14 ps over the
uncertainty (the plan, Repair margins). On run r19 that brought the pins over 75 ps after the Vt
swaps from 1,463 (r18) to 33, and hold with 10 ps of uncertainty to +5.1 ps. The buffering step
then runs in three rounds, each on a fresh extraction of the round before, since a reroute moves
the coupling of the nets beside it: in run r25 they added 28, 10 and 2 cells for 31, 11 and 2 pins
over 75 ps, and each incremental route ended with no marker. Within a round, changed and new nets
are estimated from placement under the extraction. A load that stays over the limit gets a buffer halfway along its wire (run records r20
and r35), and a net of a port
that stays over it gets a buffer next to its port, because ``repair_design`` judges a port's wire
by its Steiner tree and cannot size a port (run record r25). Each round's detailed route
takes about 40 minutes and 30 to 32 GB, so only the first stepping's small checks run beside it
(``make signoff``).

Before each round's route, the router's pin access runs on the legalized database in a session of
its own (about 4 minutes). A new or resized cell within two sites of a pin left without an access
point is padded and legalized again, and that pin's net is routed afresh. The router can still
stop on a pin of a net whose wire was kept (DRT-1231), which the separate pin access does not
show. Each attempt of the route therefore runs in a session of its own (``eco/detail_route.tcl``)
from a database that the round writes after its global route. The pins that a failed attempt
names are read from the router's messages, and the next attempt starts again from that database
with their nets' wires removed, up to three attempts (``make eco-route-test`` shows it on a small
block). In runs r24 and r25 the first round stopped so on the scan enable pin of
``fetch.stream_bank[2].data[86]``. In r25 the second attempt routed clean, where r24's retry in the
failed session had kept the aborted pass's wires and left 163 markers.

The same rounds now follow the route repair of every level, on the level's own tree, where they
also split clock loads over 57 ps (the plan, Repair margins). In run r35 each of the first
stepping's rounds stopped once on DRT-1231 at ``fetch.queue_kind[2][0]$_DFFE_PP_/SE``, also in a
round that changed no net, and routed clean on its second attempt. A round that changes no net now
writes its input through without a route.

The router stops after its set number of iterations (12 in a round) and writes its database with
the markers left, which it also stores in the database. The second stepping on run r35's first
stepping ended its first round with 10 markers (four shorts, and spacing and end-of-line rules on
``job_data[86]``, ``job_data[92]`` and the nets of the port buffers that the round had put next to
the west edge's pins), after a first attempt that stopped on DRT-1231. A later round that finds
nothing to repair writes such a database through. A clean-up stage after the last round
(``eco/route_clean.tcl``) therefore reads the markers stored in its input, routes the nets that
they name again with 30 iterations, and fails if the output still holds one; with no marker it
copies the database through. Its marker check was seen to fail on that round's database and to
pass on the compact's first round and the first stepping's last. The levels' own rounds have no
such stage; their markers are judged by ``signoff``'s routing check.

The rounds list the loads to split after ``repair_design``, which estimates every net that it
touched again from placement. On the second stepping of RTL cab746f a BUFx10 at (54, 55) um drove
18 loads, 15 of them 22 to 31 um to its west: each fresh extraction put 8 of them over 75 ps, and
no round split them. Its ``--record`` sign-off failed data transition only, with 11 pins over 75 ps
at SS (79.8 ps at worst), and so did the flow's extraction of the cleaned database. The last
stage of the second stepping (``eco/load_split.tcl``) therefore judges that database by its
extraction alone (the plan, Repair margins). Its first form put one buffer in series before the 15
far loads of that net, and the second stepping then failed setup by 24.7 ps at SS through it
(release run r37). The stage now copies a buffer driver that keeps loads near it to the far loads'
centre, fed from the driver's own input net, so that they gain no stage, and it stops if the worst
setup on the placement estimate falls by more than 5 ps or below zero (19.7 ps before, -9.5 ps
after the series buffer; 20.6 ps after the copy). In run r37 the copy, a BUFx10 at (28.4, 58.0) um,
took the 15 loads, and the two single loads behind hold buffers on ``job_data[127]`` each took a
buffer in series; the seven nets were routed in two attempts (the first stopped on DRT-1231 at
``fetch.queue_kind[2][0]$_DFFE_PP_/SE``), no marker was left, and the second stepping gave SIGNOFF
PASS under ``--release`` with setup +10.5 ps and data transition 74.99 ps at SS.

Project checks
--------------

Each of the project's own checks fails on a missing input, a report it cannot read, a crash or a
time-out, and each was seen to fail on a bad input. ``make top-timing`` held run r23's means and
insertions up to release 1.1 and now measures them. The other checks' sources were read for
figures of one run and none was found: each takes its figures from the database and reports it reads, and the
constants in ``checks/sram_margins.py`` are the kit's Liberty table points.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen to fail on
   * - ``make scan-shift`` (``checks/scan_shift.sh``, ``--self-test``)
     - copies of the netlist with one scan input moved to another net, and with one stage's scan enable tied low
   * - ``make figures`` (``checks/layout_figures.tcl``)
     - a database without a clock tree, a missing database, one SPEF without the other, a hold-buffer pattern that matches other cells, and copies of r23's database with every other cell in SLVT (53.3%) and 17,327 buffers named as hold buffers (17.7%), with a register-tree driver weakened (264 ps at SS, 123 ps at FF) and with an SRAM chain buffer weakened (147 ps at SS, 63 ps at FF)
   * - ``make idle-power`` (``checks/idle_power.sh``)
     - a missing SPEF, a SPEF of another design, a SPEF cut short, a SPEF older than the database, a bench run without its FIGURE lines, and swapped windows (ratio 2,916%)
   * - ``make four-state`` (``checks/four_state.sh``)
     - the RTL before commit 8dabe8b, whose ``m_axi_wlast`` was unknown after reset
   * - ``make eco-changes`` (``checks/eco_changes.tcl``)
     - limits of 0%, a missing database and a file that is no database
   * - ``make ci-flow`` (``checks/floorplan_check.tcl``)
     - the databases of run r15 (core equal to the die, bottom row removed), and the first stepping's databases judged against the compact's settings (utilization 52.00% against 58%)
   * - ``make port-buffers`` (``checks/port_buffers.tcl``)
     - the first stepping's final database of run r28, whose repair put a hold buffer before the port buffer on 426 of 459 inputs, and a level that does not hold its port nets
   * - ``make views`` (``flow/scripts/views_check.py``)
     - a pin order file with one pin deleted, an FF Liberty replaced by the SS one, a missing LEF and an unparsed pin line; for the compact, the first stepping's pin order file in its folder (abstract 239.544 x 160.92 um against a die of 253.368 x 169.560 um)
   * - ``make margins`` (``checks/sram_margins.tcl``, ``.py``)
     - a missing database, an SDC with a false path into an SRAM, a chain derate that does not act, an SRAM derate that moves the read delay by the wrong share, and a summary with a missing report, a failed line or a negative slack; for the compact, its database with the first stepping's sign-off SPEF (SRAM lead 64.10 ps against 74.9 ps in its figures)
   * - ``make clock-budget`` (``checks/clock_budget/``)
     - buffer rates simulated for a smaller step than the computed supply step, and an RVT rate of 20%; for the compact, its database with the first stepping's IR results (no IR figure for its split clock buffer)
   * - ``make top-timing`` (``checks/top/top_timing.sh``)
     - a budget 100 ps too large (-53.1 ps), the second stepping's SS view in the first stepping's folder (insertion off by 0.15 ps), the views without their corrections (every group optimistic), and earlier a missing Liberty view and constraints without the register port's budgets; for the compact, the first stepping's SS view in its folder (insertion 259.80 / 421.87 ps against 255.69 / 391.48 ps)
   * - ``make eco-route-test`` (``tests/eco_route/route_retry.tcl``)
     - the route retry allowed one attempt, a cell whose input is covered by obstructions (listed without an access point), a retry that goes on from the failed session's state, port nets left unbuffered, and the earlier capture of the over-limit report
   * - The second stepping's load split (``eco/load_split.tcl``, its setup guard and marker check)
     - the split with a buffer in series before the far loads of ``net24759`` (setup on the placement estimate 19.7 ps before, -9.5 ps after; stopped before its route)
   * - The compact's port margin stage (``flow/scripts/port_margin.tcl``)
     - a margin of 400 ps, which no Vt swap can reach (1,508 port paths left after 6,609 swaps; no database written). Its hold, setup and transition guards were not seen to fail, since no swap in either trial lowered them

RTL freeze
----------

The RTL is frozen at commit cab746f. It was frozen first at 18f3aa7, then at 55cac54 after two
changes during closure, each for a reason from a report or a review, and it was changed once more
for two defects found after release 1.1:

- The frame stack refills a flop slot from the SRAMs when its frame is popped or closed, so that
  the pop and close of every frame from the fifth down find it in the flops. Before, each read one
  frame SRAM word on the close path, and closes at depth five and below were placed up to seven
  cycles after the last body byte against the bound of five (runs ``chains`` and ``closes``).
- A presence reload is answered without a place in the fetch unit's delivery order, and the line
  buffer replaces its least recently used free line. Before, every field behind a reload that
  missed waited for its line, and the round-robin choice evicted slot lines still in use, so the
  scalar figure fell to 946 and 937 with a six-line bitmap and the slots in two and three lines.

- The AR channel's output register loads on ``~m_axi_arvalid | m_axi_arready`` from a registered skid
  entry, so ``m_axi_arready`` reaches 48 endpoints through five gates instead of 94 through seven
  (r15: -20.2 ps at SS). ``m_axi_rready`` and the W channel's outputs now come from registers, and
  ``job_ready`` is one gate behind three registers.
- The register crossing keeps ``core_ack`` through a core reset and opens the read-result gate only on
  a completed access. Before, a core reset near the end of an access could repeat the access, and a
  register read under a queued job could return the walker's word (the ``resets`` run now shows it on
  the old RTL). The change was reviewed as the design review describes.

Bench, coverage and mutants ran again on the frozen RTL in the working copy (run r34). Its
layouts were built in release run r34 and again in runs r35 (first stepping), r36 (compact) and
r37 (second stepping) with the mended flow, and release runs r37 and r38 signed them off, with
equivalence in each sign-off. The floorplan stage sizes the core from the
netlist, so the first stepping's core and die grew by 1.728 um in width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Synthesized cells
     - 66,496 standard cells and 16 macros, 12,572 flops
     - r34
   * - Standard-cell area after the scan swap
     - 9,609 um2 (22,269 um2 with the macros, 52.0% of the core)
     - r34
   * - Core
     - 254.016 x 168.480 um, inset 0.54 um from the die
     - r34
   * - Die
     - 255.096 x 169.560 um, 43,254 um2
     - r34
   * - Macros
     - 16, 12,660 um2
     - r34

Known weaknesses
----------------

These were found by probes, by the testbench's authors, by the reviewers, by the project's own
checks or by reasoning, and are not fixed.

- OpenSTA applies the SDC's clock transition limit to no pin, so no repair of the flow sees a
  clock pin over 60 ps (run record r35). The flow measures the clock network's input pins itself,
  at SS against 57 ps on its own extraction. Sign-off judges the clock transition at TT, where
  run r35's first stepping read 41.0 ps at worst, so the flow's aim is the stricter of the two; how
  far apart the two extractions lie was not measured. Run r34's first stepping reached its route
  repair with 15 clock pins over 60 ps at SS (80.4 ps at worst) before the measure existed, and
  was never signed off.
- The compact derivative of the frozen RTL signs off with thin margins: hold +1.9 ps at FF and
  data transition 74.2 ps against 75 ps (release run r37). Its global route of r36 needed 16 rows
  under the read pins kept free to close the read data, whose chains of two to five hold buffers
  the stage's legalizations had pushed along full rows in run r34 (-367.4 ps on 500
  ``m_axi_rdata`` paths; the plan, Pins). Its route repair ended at setup -17.1 ps, which its
  rounds closed by splitting 21 clock loads after the tree was balanced (run r36).
- The compact's timing-driven global placement diverges in its last pass and reverts to an
  iteration at 0.18 to 0.21 overflow in every setting tried that keeps its repair, and detailed
  placement legalizes from there (design review, case 34).
- The compact's view corrections are measured on its own database by the method that gave the
  fixed corrections of the two steppings, so the top-timing check that the views are not more
  optimistic than the block by over 1 ps holds for the compact by construction, and only the
  check for negative slack at the top tests its views. Its port margin stage holds 10 ps of port
  setup at SS by the flow's extraction, which the 3 ps of the corrections' allowance and the
  difference between extractions must fit; the steppings have no such stage, and their least port
  group kept 10.1 ps in the block in run r37.
- The floorplan check's input reach is the distance from a pin to the nearest row, and the rows
  reach within 0.54 um of every edge, so it passes at any limit above 1 um. The 40 um reach of the
  compact's port nets is shown by ``make port-buffers`` on the final database instead.
- A level's own routed rounds split a clock load over the limit (the compact's run r30 split one,
  the first stepping's run r35 five in its first round), which moves that branch's arrival after
  the tree was balanced. The round's hold and setup repair and the sign-off judge the result, but
  the port register skew and the SRAM leads are not balanced again.
- The second stepping signs off with its data transition at 74.99 ps against 75 ps
  (``place21345/A`` at SS, run r37), and its load split judges the nets by the flow's extraction
  against 75 ps with no margin of its own; 272 pins stay over 72 ps after it.

- Adding buffers after detailed route is slow: each incremental route of the second stepping takes
  about 40 minutes and 30 to 32 GB, because the router's first pass walks the whole die however few
  nets changed, so nothing else large can run beside it. Each round's reroute also moves the
  coupling of nets beside it, and nets near 75 ps that nobody touched crossed the limit (run r20).
  An extraction in the same session as the router rewrites every wire and drops the router's
  patches (the 2.1 million markers of run r18), so the step reads its extraction from a file.
- A route attempt of the second stepping that stops on DRT-1231 costs the time up to the stop
  (6.5 minutes in r25) and then a whole new route of the round, about 30 minutes, because each
  attempt starts again from the round's database. In runs r24 and r25 the router lost the access
  point of the same kept scan-enable pin in its first pass, although pin access run on its own
  finds one, and the pin access check before the route cannot foresee it.
- Up to run r24 the ECO read the pins over the limit with the report's options dropped
  (``sta::with_output_to_variable`` runs only its first argument), so the load splitting looked at
  the worst pin of each round only. The second steppings of r20 and r23 were signed off as built,
  and r25 is the first built with the fixed report.
- The second stepping of the frozen RTL is signed off from one outcome of the first stepping's
  clock repair, run r35's. On release 1.1's RTL it was signed off from r24's outcome with the
  scripts of that time (run r25) and from r23's with release 1.0's (runs r20 and r23).
- The SRAM clock lead, a construction aim of the tree, is 49.5 to 79.2 ps on the first stepping of
  the frozen RTL and 51.5 to 90.2 ps on its compact, 4 of 16 SRAMs within the aim of 40 to 60 ps on
  each (``make figures``, release run r37; release 1.1's r28: 55.9 to 102.9 ps, 3 of 16), after the
  routed repair's Vt trim. The taps are chosen at the clock tree, and
  the registers' arrivals grow more than the taps' through repair and routing, and the chains'
  BUFx12f have no slower Vt left. Attempts: taps from a fitted estimate at the clock tree (r15),
  taps rebuilt in a loop (r16, did not converge), a Vt trim of the chains on the routed database
  (r18), and taps chosen again after global route (r19, which crashed the router's incremental
  update or left the parasitics inconsistent, EST-0104). What the lead protects holds: every SRAM
  pin keeps positive slack with the chains derated 5% either way (``make margins``).
- The mean ``core_clk`` insertion at SS, the tree's other construction aim, is 423.3 ps by
  ``make figures`` (395.1 ps by ``signoff``) on the first stepping of the frozen RTL, whose tree
  takes branch-point buffers and a trunk repeater, and 365.8 ps on its compact (release run r37),
  against about 300 ps; release 1.1's r28 gave 392.9 ps (365.8 ps by ``signoff``). Run r20 traced it: the root stands
  at the centre of its sinks, 154 um from the clock pin on the south edge, and the trunk between
  them, with three BUFx6f repeaters from the tree builder's net repair, takes 162 ps before the
  root. A trunk of one BUFx12f halfway took 25 ps off at the tree stage (run r21), because each
  stage costs about 20 ps in the buffer alone. The tree is balanced to its deepest gated branches
  (the walker, shifter and fetch gates, 160 to 172 ps from the gate to the latest register), so
  about 90 ps more needs three fewer stages on every branch. Attempts: SLVT buffers, ICGx4 SLVT
  gates and cluster and root settings (r16), BUFx24 branch drivers (r19) and the single trunk
  driver (r21, not taken, since the trunk is common to every clock path). The clock uncertainty
  budget at this insertion holds (the plan, Clock uncertainty).
- Global placement packs the logic into the west and north (target density 0.60), and the east half
  under the ring stays empty. Spreading it at 0.45 cost 240 ps of WNS at placement (run r17).
- Five mutants survive the draw (run r34), and none of them can be seen at any port. The walker's
  simple-field test only adds loads of field registers that every later reader reloads first.
  ``fetch.busy`` and the job unit's completion gate enable only change when clocks run, which costs
  power only. A push that no longer cancels a pending context refill, and a refill flag that comes
  out of a start set, change nothing that a legal input reaches: the walker pushes into a slot at
  least about fifteen cycles after the pop that asked for its refill, which lands two cycles after
  that pop, and at a start no slot is held, so the stray refill is overwritten by the slot's first
  push. The close chains' cycle budget (5,704 cycles for a depth-128 chain, 5,672 measured) catches
  a missing end offset refill or early frame pop, which cost one cycle a close and which only the
  shifter's assertion saw before, because mutant runs strip assertions. The budget cannot see the
  one to four cycles that such a mutant costs at depths five to eight.
- The crossing race test at the ports (``resets``) passes on the RTL before the crossing change too:
  a repeated table write carries the same data, so no port shows it. The register read under a
  queued job is the test that fails on the old RTL.
- The bench checks the core outputs at every edge from the third after ``core_rst_n`` falls to the
  fourth after it rises, and ``reg_ack`` likewise for ``cfg_rst_n``. An acknowledge for a table access
  requested in core reset can only show in the long resets, because the crossing outlasts a
  16-cycle one. A table access and ``job_valid`` are swept from four core cycles before to four after
  the first edge at which the access holds ``job_ready`` low, and from that edge the access goes
  first, as the interface note requires.
- Inside, the core accepts a job offered in the cycle in which the register request reaches it
  (``regs.request_sync`` high, ``table_pending`` still low, cycle 645,675 of the resets run), and the
  access then waits for the job. No port can tell this from a crossing one cycle deeper. The
  interface note's "Requests that meet" therefore states the order as the ports show it, from the
  edge at which ``job_ready`` falls for the access, and the frozen RTL is unchanged.
- The five-cycle close bound is not held when a submessage's last present field is a repeated field
  of count zero, which the host does not write (interface note, Object memory). The assertion in
  the shifter exempts exactly those closes.
- The frame stack's refills are never late with the walker and place stage as they are, because a
  pop or close of a slot comes at least twelve cycles after the one that asked for its refill. So
  the bench never reaches the stack's own SRAM reads for a pop or close, a refill cancelled by a
  push or open, or one read serving two refills (coverage lists the fallback's arms). Those were
  run only in a scratch unit test of the frame stack against a reference stack, with pops and
  closes one to three cycles apart, which is not kept in the repository.
- Each move of the walk to a lower presence word costs one cycle for the reload's token, so the
  scalar figure stays under 1,000 (990 to 992 on the three layouts, run r34).
- The tests of a failed presence reload and of a slot line read twice depend on the line buffer's
  four lines and its replacement order: with either changed, the faulted line may stay resident
  and the job ends OK, which the bench reports as a failure, not as a pass.
- The Liberty views keep the specified BUFx2 driver on the data inputs, so they understate hold at
  the inputs by a median of 12.5 ps at SS (at most 38.7 ps, r19). The three SPEF views are one extraction, because the kit's
  extraction rules hold one model.
- The flow does not repeat exactly. In the first stepping the clock repair's ``optimize_mirroring``
  breaks ties of equal wire length in the order of a hash table keyed by net pointers, and the
  stage's new nets land at other addresses in every session, at one thread as at four (run r26).
  Ten runs of the stage on r24's input gave four databases: r23's and r24's, which differ in the
  orientation of two chain buffers of ``ring.ring2.macro``, and two more with a flop mirrored as
  well. The stage was kept, because the first stepping tapes out from its base database and no
  change rebuilds r19's. The compact's clock repair has more than one outcome as well: repeated
  twice on release run r32's clock tree database it gave r32's database once, and once one with an
  inverter and a register mirrored the other way (run record r32). Runs r30 and r31 gave the same
  compact byte for byte, and r32 differs from them from global route on; which stage first parted
  them is not known, since r30's and r31's databases were lost. Whether the detailed placement's
  ``optimize_mirroring`` and later stages have ties of their own was not checked.
- The kit's SRAM models are one typical view, so every figure on a path into or out of an SRAM,
  the load window's power and the IR drop are estimates. With the SRAMs' delays and checks scaled
  to the corner as the kit's own cells scale (``make margins``), read data misses setup at SS from
  three SRAMs on each level of the frozen RTL: ``frames.high_ram.macro`` and descriptor banks 5 and
  7 by up to 45.3 ps on the first stepping and 45.5 ps on the second, and ``frames.high_ram.macro``
  and descriptor banks 6 and 7 by up to 76.0 ps on the compact (run r37; release 1.1's r28: eight
  SRAMs, up to 63.6 ps). This is a risk of the model,
  and a real SRAM view must be timed before those paths are taken as met.
- The Liberty views carry no derate, because ``write_timing_model`` sets the constraints' derates
  aside, and each output has only its late clock-to-output arc, which the timer takes for hold as
  well. Without correction a top sees up to 36.0 ps more setup slack and 56.5 ps more hold slack at
  the ports than the routed block. The integration notes give the correction per port group that
  a top must apply, and ``make top-timing`` holds the corrected top to the block, but the
  steppings' corrections are fixed figures from four databases (runs r24, r25, r35 and r37's
  second stepping before its load split) with 3 ps added, and a database with more optimism fails
  the check until they are set again. The second stepping after its load split was timed with
  them (all 40 groups pass, run r37) but not measured again without them. The views themselves are
  not corrected.
- The idle-power check takes the SRAMs' read data at zero activity, and its check that the SPEF is
  newer than the database compares file dates only.
- The scan shift check reads only a flat netlist, and the SRAMs are empty models there.
- Two ``make`` runs started side by side on one build folder can each find a stage out of date and
  build it at once. Run one at a time. Within one ``make signoff`` the two branches share the build
  folder: they build different stages, their nested runs only check stamps that are already
  written, and each stamp is written through a temporary file of its own and a rename (earlier
  the temporary name was shared, and two runs could leave a stamp half written and start
  synthesis again).

