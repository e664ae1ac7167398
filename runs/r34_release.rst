Run r34: the frozen RTL of two defects, its function and its release run
=========================================================================

Run r34 checks the RTL frozen at commit cab746f, which mends two defects of
release 1.1's RTL, and builds and signs off its three levels. Its function
checks ran in the working copy. Its release run builds ``cygnus_ser``,
``cygnus_ser_eco`` and ``cygnus_ser_compact`` from a fresh clone of
cab746f beside the project's locked limits, with an empty build folder under
``/var/cache``, by ``make synth``, ``make -k -j2 eco compact`` and ``make
signoff SIGNOFF_ARGS=--release``.

The defects
-----------

Close bound. A chain of objects of one type (a ``sint32`` at position 0, a
child of the same type at position 1), with the parent's scalar after each
child, broke the shifter's close-bound assertion at every buffer end offset
modulo 64 from depth five on. Depth four passed at every offset with no
slack. The frame stack keeps four frames in flops, and once a slot had been
reused, the walker's pop of the parent frame and the place stage's close of
the child's end offset each read the frame SRAMs, a cycle each:

::

   chains_scalar_1 depth 5 (22 bytes): 64 end offsets run, 64 fail (64 assertion lines), 0 pass
   chains_scalar_1 depth 6 (26 bytes): 64 end offsets run, 64 fail (128 assertion lines), 0 pass
   chains_scalar_1 depth 7 (30 bytes): 64 end offsets run, 64 fail (192 assertion lines), 0 pass
   chains_scalar_2 depth 8 (34 bytes): 64 end offsets run, 64 fail (256 assertion lines), 0 pass
   chains_scalar_2 depth 128 (610 bytes): 64 end offsets run, 64 fail (7936 assertion lines), 0 pass

Each job fires once for every level whose frame was spilled. The same chains
with nothing, a string, another submessage or the next repeated element after
each child passed before the mend. A scratch copy of the bench that counts
the closes instead of stopping found the worst seven cycles after its last
body byte.

Scalar rate. With a 22-word bitmap in six lines and the slots of 1,400
scalar fields in two or three lines, the figure fell below the goal, because
the walker's presence reload travelled in order with the fields through the
fetch unit's delivery queue, and the round-robin replacement evicted slot
lines still in use:

::

   scalar layout workload: 955 fields per 1,000 cycles
   scalar layout scalar_two_lines: 10980 bytes, first AW 275176, last AW 276623, 946 fields per 1,000 cycles
   scalar layout scalar_three_lines: 11201 bytes, first AW 430971, last AW 432438, 937 fields per 1,000 cycles

The mend
--------

A pop or close of frame ``f`` of four or more stores a request for frame
``f - 4`` of the same slot, which the frame stack reads back from its SRAMs
from the next cycle on. A push or an open into the slot cancels it, a slot
refilled so is clean and its spill writes nothing, and the old SRAM reads
stay as the fallback. A presence reload is a ``READ`` of kind 1, which the
fetch unit answers without a delivery entry. ``END`` waits for every answer,
and the walker sends ``ERROR`` with ``READ_ERROR`` when a reload fails. The
line buffer replaces its least recently used free line.

Function (working copy, cab746f)
--------------------------------

``signoff run signoff/cygnus_ser.toml --only lock,design,bench,coverage,mutants``
on the first set of tests, then with ``--only design,bench,coverage,mutants``
in a clone of the working copy once the tests for the survivors were in:

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     lines 99.6 % (1494 of 1500), branches 98.373 % (786 of 799)
   PASS  mutants      all 27 of 30 caught, control 14 of 20 caught      (first tests)
   PASS  mutants      all 29 of 30 caught, control 16 of 20 caught      (final tests)
   bench_scalar_fields_per_kcycle=990 bench_string_bytes_per_kcycle=30853 bench_packed_bytes_per_kcycle=31348
   rtl_simulation_s 18.9

Five mutants of the first draw survived that are new with the mend. Three
now fail a test: a line buffer use count released on the wrong line fails a
job whose lines fail when read twice (``errors``), and an end offset refill
that is never asked for fails the depth-128 close chains' cycle budget
(5,704 cycles, 5,672 measured; a mutant took 5,796), which also catches the
walker's early frame pop, an old survivor. Two cannot be seen at any port
(closure notes, Known weaknesses).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.1's RTL)
     - After (cab746f)
   * - Bench runs
     - 9, pass
     - 11, pass (``chains`` and ``closes`` added)
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20 (r28)
     - 29 of 30, 16 of 20
   * - Close-bound assertion on the chains
     - fires at every offset from depth 5
     - never fires
   * - Scalar figure, three layouts
     - 955, 946, 937
     - 990, 991, 992
   * - Synthesized cells
     - 65,001
     - 66,496

Gate-level simulation of the synthesized netlist (``signoff run --only
gatesim`` in the working copy, with the tests of cab746f, before the job
added for a survivor): every run passes from three random starts and from
all ones, in 221 s. The final netlist's part needs the layout.

The figure with the line buffer at two and three lines, measured on the
frozen RTL with ``LINE_COUNT`` changed in a scratch copy: 691, 616 and 162
at 2, and 990, 991 and 652 at 3 (63,000 cells at 2). ``LINE_COUNT`` stays 4.

The uncovered arms are the frame stack's fallback reads for a pop or close
(never reached, since no refill is late) and the arms listed before. The new
survivors are listed in the closure notes, Known weaknesses.

Release run
-----------

::

   clone of cab746f, make synth             08:37 to 08:39 UTC
   make -k -j2 eco compact                  from 08:39
     both levels, floorplan to clock tree    08:39 to 08:53
     first stepping clock repair             to 09:08
     compact clock repair                    failed at 09:20 (DPL-0036)
     first stepping global route             09:08 to 10:33
   compact again from commit f1f55b3         from 10:05 (make compact)
     floorplan to clock repair               10:05 to 10:25
     global route                            from 10:25
   first stepping detailed route             from 10:33 (heavy lock)

Synthesis gives 66,496 cells (65,001 on release 1.1's RTL), and the
floorplan stage, which sizes the core from the netlist, gives a die of
255.096 x 169.560 um (43,254 um2, the specification's range is 42,000 to
43,400).

First stepping:

::

   clock repair:   worst slack max 9.9, min -2.7     (r32 12.6, 4.5)
   global route:   worst slack max -5.9, min 13.6    (r32 6.0, 13.4), no overflow

The setup miss at global route is one path, the walker's descriptor bank
select to ``walker.d_offset[12]`` along the south macro row; the hold miss
at the clock repair is a scan path, which the global route's repair mends.

Compact: at the placement density of 0.66 its timing-driven global
placement did not revert after its divergence as in r30, but ran on to
0.099 overflow while its wire length doubled (887,443 um after detailed
placement). Its clock repair started at -553.8 ps and its legalization
failed (DPL-0036). Three trial placements of the new netlist (the plan,
Trial placement) chose a density of 0.70, which reverts at 0.182 overflow
as r30 did at 0.66 (472,470 um after detailed placement). The compact was
built again from that commit while the first stepping went on, and its
clock repair gave setup +12.4 ps and hold +6.4 ps (r30 +10.2 and +5.0).

The first stepping then routed clean and its route repair closed:

::

   detailed route: Total wire length = 613919 um, 0 violations   (r32 601,531 um)
   route repair:   worst slack max 6.9, min 8.7                  (r32 +9.1/+8.4; r28 +10.0/+10.1)

Two findings on the first stepping point to misses at its sign-off, which
had not run when recorded. The route repair left two data pins over the
100 ps limit (its own report, ``route_repair_slew.rpt``), and the root net of
frame slot 1's gated clock reads 80 to 89 ps at a clock buffer input, above
the 60 ps clock transition limit:

::

   hold28366/A                                       100.00  112.19  -12.19 (VIOLATED)
   job_data[33]                                      100.00  110.23  -10.23 (VIOLATED)
   clkbuf_4_0__f_frames.frame_slot[1].gate.gated_clk/A   75.00   89.12  (global route)
   clkbuf_4_0__f_frames.frame_slot[1].gate.gated_clk/A   75.00   80.36  (second stepping, round 1)

The tree builder gave that gate's output one ``BUFx24`` root at (21.28,
68.85) um driving sixteen ``BUFx12f`` spread from y = 47.25 to 89.91 um, so
the farthest, 21.6 um below the root, sees the slow edge. The second
stepping keeps the tree frozen and leaves it as it is. Round 1 of the second
stepping routed clean on its first attempt (613,760 um) and left setup
+9.8 ps, hold +3.3 ps and 15 pins over 75 ps for round 2.

The compact's global route failed. Its last repairs ended at setup +5.3 ps
and hold +9.0 ps, but after the stage's final legalization and incremental
reroute the report read setup -367.4 ps, with a TNS of -40,855 ps, on 501
endpoints, 500 of them from ``m_axi_rdata`` ports (a probe grouped the
violators by startpoint). Each such path runs from its port buffer through
two to five hold buffers and long wires (29 fF on the port buffer, 22 fF on
one hold buffer) into the line and stream banks:

::

   m_axi_rdata[131] -> fetch.line_bank[3].data[131]   -367.4 ps at SS
   same port -> fetch.stream_bank[6].data[131]         +302.5 ps hold at FF

The stream banks' clock comes about 53 ps after the port's reference at FF
and the line banks' about 56 ps before it at SS, so the hold buffers that
the stream banks need on the shared net delay the line banks' data. The
same path read +171.4 ps at the clock repair. Between the two databases the
hold buffers of the chain drifted west along the top rows by 10 to 20 um
each, away from their port buffer at x = 45.5 um, while the port buffer and
the loads stayed put, so the chain zigzags (x = 45.5, 12.3, 12.8, 22.8,
46.7, 17.3, 35.1, 49.1 um):

::

   cell                          clock repair (x, y um)   global route (x, y um)
   port_buffer_m_axi_rdata_131_  45.90 159.84             45.47 159.84
   hold44385                     32.78 160.11             12.26 159.30
   hold43806                     32.89 159.30             12.80 159.30
   hold44386                     33.32 159.03             22.79 158.76
   hold44387                     32.29 155.52             17.28 157.68
   hold43807                     35.05 154.71             35.05 154.71

The rows under the north edge, where the ``m_axi_rdata`` pins, their port
buffers and the hold buffers of hundreds of inputs meet, are crowded, and
each of the stage's three legalizations moves the new buffers up to about
17 um. The first stepping, at a density of 0.60 on a wider die, has room
there. Where to give the port's hold buffers room, or how to place them
beside their loads, is left to the next build of the compact. The compact's build was stopped before its detailed
route, so that the second stepping's rounds and the steppings' sign-off
could have the heavy lock, and the compact stays open.

The RTL moves the recorded figures (the cell count by 2.3%), so the sign-off
runs with ``--release --record``.

The second stepping's rounds 2 and 3 also routed clean on their first
attempts (round 2: setup +9.7 ps, hold +3.8 ps, 7 pins over 75 ps, among
them the clock buffer inputs of frame slot 1's gated tree, which the second
stepping keeps). ``make steppings-signoff SIGNOFF_ARGS="--release --record"``
started at 15:05 and was cut off in the first stepping's fill, so no level of
r34 was signed off. A probe on the first stepping's route repair database
then found that the flow never judges clock pins against their limit (run
record r35), and run r35 rebuilt the first stepping from its floorplan with a
mended tree and routed rounds, so r34's layouts are superseded.
