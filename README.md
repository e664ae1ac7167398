# Cygnus-SER

Cygnus-SER is the reverse-order protocol-buffer serializer engine of an RPC offload chip. It takes a
128-bit job descriptor, walks the message type's schema from its own tables, reads the object graph
through a 256-bit AXI4 read port, and writes the message in wire format downward through a 256-bit
AXI4 write port so that it ends exactly at the buffer end, with every length prefix known when it
is written. It is one flat level, `cygnus_ser`, in ASAP7 at 1.0 GHz, with 16 SRAM macros.

![Routed first stepping of the frozen RTL, cells coloured by unit](runs/r35_final.png)

The first stepping of the frozen RTL (run r35), fill left out: the staging ring's macros in the
north-east, the schema tables along the south edge, the frame stack on the west edge, and the fetch
unit (green), encoder (orange), shifter (red) and walker (blue) between them.

## Status

The RTL was changed after release 1.1 for two defects, and it is frozen again at commit cab746f
(closure notes, RTL freeze). Closes at nesting depth five and below were placed up to seven cycles
after their last body byte against the bound of five, and the scalar figure fell to 937 when a
workload's bitmap and slot lines did not fit the line buffer. The frame stack now refills its flop
slots from its SRAMs, presence reloads no longer hold up the fields behind them, and the line
buffer replaces its least recently used line. On the frozen RTL every bench run passes, coverage
and mutants pass, and the lowest scalar figure is 990 (run r34, in the working copy).

What is closed and what is open on the frozen RTL, at this commit:

- Closed: the first stepping gave SIGNOFF PASS under `--release` in run r35 (29 checks pass, 5 not
  applicable), after its figures were recorded in a run of their own, and its project checks pass.
  On it alone, the views, the SRAM margins and the clock budget pass, and the top-timing check
  passes with view corrections raised for it (it failed four groups with release 1.1's).
- Open: the compact derivative (run r36) is built to GDS, with its routed rounds closing the setup
  miss of its route repair; its `--record` sign-off was waiting for the heavy-job lock.
- Open: the second stepping, built on r35's first stepping, was in its third routed round; a route
  clean-up stage after its last round was added because its first round's route ended with 10
  markers (commit a57ddac).
- Open: the release run `make signoff SIGNOFF_ARGS=--release` over the three levels, and the
  checks across levels that need all three (margins, clock budget, views and top timing of the
  second stepping and the compact). Release 1.2 (the compact derivative and the new RTL) is open.

How the layouts got here: release run r34 built the three levels from a clean clone beside the
locked limits, with an empty build folder (run record r34). The new netlist widens the first
stepping's die to 255.096 x 169.560 um (43,254 um2, within the specification's 42,000 to 43,400).
Its route repair left 15 clock pins over the 60 ps clock limit at SS, which no stage had reported,
because OpenSTA applies the SDC's clock transition limit to no pin, and its compact's global route
ended at -367.4 ps of setup on 500 `m_axi_rdata` paths, whose hold buffers the stage's
legalizations had pushed along the full rows under the read pins. The flow now measures every clock
pin itself at clock repair, global route and route repair; the first stepping's tree takes
branch-point buffers beyond 20 um and a repeater on any tree wire over 60 um; three routed rounds
follow every level's route repair, each splitting a load over its limit (a clock load included)
and buffering a port net next to its port, and the second stepping starts from the first
stepping's last round (commits 8d571e0 to 91026da). The compact keeps 16 rows under its read pins
out of global placement (583fc7e, the plan's Pins). The run records r35 and r36 give each run's
figures.

The first stepping's databases are those of r35, whose stages ran at commits 80c24a7 (floorplan to
route repair) and 91026da (routed rounds to GDS); the flow at this commit rebuilds them by content
stamps without change, and its final database was rebuilt equal at a57ddac (its GDS stamp matched).
The compact's databases are r36's (rounds at 8cfbc28). The second stepping's rounds ran at
8cfbc28 (round 1: 145 pins over 75 ps, ended with 10 router markers; round 2: 61 pins, routed
clean; round 3: 22 pins, running at this commit), and its clean-up, fill and GDS follow at a57ddac
or later (run record r35).

Release 1.1, from commit b184674 (RTL 55cac54), is the last signed-off release. Its release run,
r28, gave SIGNOFF PASS under `--release` (`signoff`, the machine's sign-off command) on
`cygnus_ser` (29 checks pass, 5 not applicable) and `cygnus_ser_eco` (30 pass, 4 not applicable),
and the compact derivative, `cygnus_ser_compact`, gave SIGNOFF PASS in run r30. The second
stepping's and the compact's figures below are from those runs, on the netlist of RTL 55cac54, and
are taken again when their new layouts are signed off. Every figure on an SRAM path, the power and the IR drop are estimates, because the kit's
SRAMs have one typical model (known weaknesses). `signoff/pending` is empty.

## Targets and figures

Function of the frozen RTL (cab746f), run r34 (`signoff run --only lock,design,bench,coverage,mutants`):

| Target | Limit | r34 |
|---|---|---|
| Bench: every run passes | 11 runs | 11 of 11; on the synthesized netlist 11 of 11 from four starts (the first stepping's final netlist in run r35) |
| Line and branch coverage | 90% | 99.6% and 98.4% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 |
| Scalar fields (lowest of three layouts), string and packed bytes per kcycle | 950; 30,400; 30,400 | 990; 30,853; 31,348 |
| Synthesized cells | at most 100,000 | 66,496 and 16 macros |

Layout of the frozen RTL by stage (setup and hold at the flow's margins, from the flow's own reports; the first stepping of r35 is signed off below):

| Stage | First stepping, r34 | First stepping, r35 | Compact, r34 | Compact, r36 |
|---|---|---|---|---|
| Die | 255.096 x 169.560 um | same | 239.544 x 160.920 um (fixed) | same |
| Clock repair | +9.9 ps; -2.7 ps | +7.3 ps; +5.1 ps | +12.4 ps; +6.4 ps | +11.2 ps; +4.6 ps |
| Global route | -5.9 ps; +13.6 ps; no overflow | +0.5 ps; +13.2 ps; no overflow | -367.4 ps (500 `m_axi_rdata` paths); stopped | -16.8 ps (one carry chain); +8.8 ps; no overflow |
| Detailed route | 613,919 um, no violation | 620,301 um, no violation | not run | 589,404 um, no violation |
| Route repair | +6.9 ps; +8.7 ps; 2 data pins over 100 ps, 15 clock pins over 60 ps | +12.9 ps; +7.1 ps; 18 data pins over 100 ps, 5 clock pins over 57 ps | | -17.1 ps; +2.5 ps; 3 data pins over 75 ps, 12 clock pins over 57 ps |
| Routed rounds | none in that flow | round 1: 8 loads split, 3 port nets buffered; rounds 2 and 3 found nothing; +7.8 ps; +4.0 ps | | round 1: 12 clock loads split, +11.6 ps; +2.0 ps; round 2: 9 clock loads split, 12 hold buffers, +10.5 ps; +2.0 ps; round 3 found nothing (+11.2 ps; +1.9 ps); fill and GDS built |

First stepping (`signoff/cygnus_ser.toml`) on the frozen RTL cab746f, run r35 (`signoff run
--record`, then SIGNOFF PASS with `--release`; then `make level-checks`):

| Target | Limit | Run r35 |
|---|---|---|
| Bench: every run passes, RTL and both netlists | 11 runs | pass (bench 15 of 15 items, gate-level 22 of 22) |
| Line and branch coverage | 90% | 99.6% and 98.4% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 |
| Scalar fields, string and packed bytes per kcycle | 950; 30,400; 30,400 | 990; 30,853; 31,348 |
| Equivalence against synthesis and RTL | proved | pass with scan held off; against the RTL 8 of 40,631 points rest on 20,000 random cycles |
| Crossings, structure, constraints, exceptions | listed | pass |
| Cells | at most 100,000 | 66,480 synthesized and 16 macros; 84,672 placed |
| Die area | 42,000 to 43,400 um2 | 43,254 um2 |
| Setup at SS; hold at FF and SS | 0 ps | +7.8 ps; +4.0 and +30.4 ps |
| Data transition at SS; clock transition at TT | 100 ps; 60 ps | 97.9 ps; 41.0 ps |
| Port register skew at SS | 50 ps | 46.6 ps |
| `core_clk` insertion at SS (aim about 300 ps); SRAM clock lead (aim 40 to 60 ps) | reported | 395.1 ps (423.3 ps by `make figures`); 49.5 to 79.2 ps, 4 of 16 in the aim |
| SLVT share; hold buffers against cell area; idle against full-load power | 35%; 10%; 15% | 6.80%; 2.76%; 9.4% |
| Scan shift, 9 chains; outputs known after reset | pass | pass |
| Static IR drop, VDD and VSS | 3% | 0.91% and 1.10% |
| Router violations, DRC, LVS | none | none (DRC: stock classes only, 89 of 442 windows) |
| Power, workload at TT | reported | 117.2 mW |

First stepping (`signoff/cygnus_ser.toml`), on release 1.1's RTL. The other
outcome of its clock repair, r24's, differs by at most 8 ps in any figure (closure notes).

| Target | Limit | Release run r28 |
|---|---|---|
| Bench: every run passes, RTL and both netlists | 9 runs | 9 of 9; gate-level 18 of 18 |
| Line and branch coverage | 90% | 99.7% and 98.8% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 |
| Scalar fields, string and packed bytes per kcycle | 950; 30,400; 30,400 | 955; 30,853; 31,348 |
| Equivalence against synthesis and RTL | proved | pass with scan held off; against the RTL 8 of 40,337 points rest on random cycles and 11 `m_axi_awaddr` bits were not compared |
| Crossings, structure, constraints, exceptions | listed | pass |
| Cells | at most 100,000 | 65,001 synthesized and 16 macros; 82,405 placed |
| Die area | 42,000 to 43,400 um2 | 42,961 um2 |
| Setup at SS; hold at FF and SS | 0 ps | +10.0 ps; +10.1 and +35.2 ps |
| Data and clock transition | 100 ps; 60 ps | 90.4 ps; 45.4 ps |
| Port register skew | 50 ps | 39.8 ps |
| `core_clk` insertion at SS (aim about 300 ps); SRAM clock lead (aim 40 to 60 ps) | reported | 365.8 ps (392.9 ps by `make figures`); 55.9 to 102.9 ps, 3 of 16 in the aim |
| SLVT share; hold buffers against cell area; idle against full-load power | 35%; 10%; 15% | 6.66%; 2.41%; 8.3% |
| Static IR drop, VDD and VSS | 3% | 1.60% and 1.82% |
| Router violations, DRC, LVS | none | none (DRC: stock classes only) |
| Scan shift, 9 chains; outputs known after reset | pass | pass |
| SRAM pins with the lead chains 5% slow or fast | positive | read setup +19.6 ps, hold at FF +31.8 ps (`make margins`) |
| Supply-induced jitter at SS | 20 ps | 14.1 ps on register paths, 16.8 ps on SRAM paths (`make clock-budget`) |
| Top on the views against the block | positive, at most 1 ps above | every group meets, 2.1 to 4.4 ps below the block |

Second stepping (`signoff/cygnus_ser_eco.toml`): a timing ECO on the first stepping's routed
database, with 10 ps of hold uncertainty and a 75 ps transition limit.

| Target | Limit | Release run r28 |
|---|---|---|
| Frozen clock tree, ports, pins, outline and logic; equivalence | unchanged; proved | pass |
| Instances added and moved | 2% and 5% | 0.039% (32) and 0%; 64 Vt swaps |
| Setup at SS; hold at FF and SS, 10 ps uncertainty | 0 ps | +8.3 ps; +3.8 and +30.2 ps |
| Data transition | 75 ps | 74.9 ps at SS |
| Router violations, DRC, LVS; IR drop | none; 3% | none; 1.60% and 1.81% |

Compact derivative (`signoff/cygnus_ser_compact.toml`): the first stepping's netlist on a smaller
die with the second stepping's limits and no ECO (the plan, The compact derivative), on release
1.1's RTL.

| Target | Limit | r30 (`signoff`) |
|---|---|---|
| Die area; width over height | at most 38,600 um2; 1.485 to 1.515 | 38,547 um2; 1.4886 |
| Setup at SS; hold at FF and SS, 10 ps uncertainty | 0 ps | +15.5 ps; +3.8 and +29.7 ps |
| Data and clock transition | 75 ps; 60 ps | 74.9 ps; 36.4 ps |
| Port register skew; IR drop, VDD and VSS | 50 ps; 3% | 34.1 ps; 1.02% and 1.45% |
| Router violations, DRC, LVS | none | none (DRC: stock classes only) |
| Cells; cell area; utilization | reported | 88,612; 11,959 um2; 65.1% |
| SLVT share; hold buffers; idle power | 35%; 10%; 15% | 6.11%; 2.81%; 8.7% |
| Scan shift; four-state; inputs' only load their port buffers | pass; pass; within 40 um | pass; pass; 8.7 um at most |

## Using the repository

The project needs the installed tools of this machine: `signoff` (the machine's sign-off command,
which is the project's sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, KLayout with its Python module, and
Python 3 with `pytest` and `protobuf` (CI installs the last two). The test command, which CI runs,
is `make ci`, which CI runs with `-j2` (about 20 minutes): the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state simulation, the flow of the first stepping and
of the compact through global placement with the floorplan check and `signoff run --early`, and the
ECO's route retry test.

| Target | What it does |
|---|---|
| `make gds` | The first stepping: synthesis, floorplan, placement, clock tree, route, routed repair, three routed rounds, fill, GDS (stages `synth` to `final` also run alone) |
| `make eco` | The second stepping from the first stepping's last routed round |
| `make compact`, `make compact-STAGE` | The compact derivative to GDS, or one of its stages |
| `make signoff` | The three levels built and signed off with `signoff`, with every project check (`SIGNOFF_ARGS=--release` for a release) |
| `make views` | Hand-off views of the three levels in `build/views/` |
| `make figures`, `make idle-power`, `make scan-shift`, `make four-state`, `make port-buffers` | Project checks of a level (`LEVEL=cygnus_ser_compact` for the compact) |
| `make margins`, `make clock-budget`, `make top-timing`, `make eco-changes` | Project checks across the levels |

No ECO or metal-change script became unneeded with the new layout: every script in `eco/` runs in
the build, in the second stepping and in every level's routed rounds, so none stands outside the
build and CI. `runs/r21_clock_trunk.tcl` is a trial script of run record r21 (run at commit
b2fe9cd) and is not part of the flow.

`build/` holds every result and is not committed, and a stage reruns only when the content of its
inputs changes. The documents are in `doc/`: the plan, the interface note, the design review, the
integration notes and the closure notes, which give every target, each check's failing inputs, the
RTL freeze and the known weaknesses in full. Run records are in `runs/` (`runs/runs.csv` lists
every run).

## Known weaknesses

Each is given in full in the closure notes, Known weaknesses.

- Of the frozen RTL cab746f only the first stepping is signed off (run r35). The second stepping's
  and the compact's sign-off figures above are those of release 1.1's RTL, and the checks across
  levels have run on the first stepping alone.
- Each routed round of the second stepping and of the first stepping stops once on DRT-1231 at
  `fetch.queue_kind[2][0]$_DFFE_PP_/SE` and routes on its second attempt; the compact's first round
  needed three attempts (runs r35, r36). A round's route took 30 to 90 minutes.
- The levels' own routed rounds have no route clean-up stage: a router marker left in their last
  round would be found only by `signoff`'s routing check (the second stepping's clean-up covers
  its own rounds).
- The compact's rounds split 21 clock loads after its tree was balanced (run r36); its port register
  skew and SRAM leads are judged only at its sign-off, which had not run at this commit.
- The first stepping of the frozen RTL signs off with thin margins: data transition 97.9 ps
  against 100, port register skew 46.6 ps against 50, and hold +4.0 ps at FF (run r35).
- OpenSTA applies the SDC's clock transition limit to no pin, so the flow measures clock pins
  itself, at SS against 57 ps on its own extraction. Sign-off judges them at TT (41.0 ps at worst
  in run r35); the difference between the two extractions was not measured (run record r35).
- A level's own routed rounds split clock loads over 57 ps after the tree was balanced, and the
  port register skew and the SRAM leads are not balanced again (the first stepping's first round
  split five in run r35).
- The frame stack's refills are never late with the walker as it is, so the bench never reaches
  the stack's own SRAM reads for a pop or close, a cancelled refill or a shared read. Those ran
  only in a scratch unit test, which is not kept.
- Each move of the walk to a lower presence word costs one cycle for the reload's token (scalar
  figures 990 to 992, run r34).

- The compact derivative signs off with thin margins: hold at FF +3.8 ps and data transition
  74.9 ps against 75 (run r30). Its timing-driven global placement diverges and reverts to an
  iteration at 0.18 overflow in every setting that keeps its repair (design review, case 34). Its
  view corrections are measured on its own database, so the top-timing check that the views are
  not more optimistic than the block holds for it by construction. The floorplan check's input
  reach is measured to the nearest row, which every pin meets within 1 um, so the port buffers'
  40 um reach rests on `make port-buffers`.
- The first stepping's final DEF and netlist equal r28's only where clock repair gives r23's
  outcome. Release 1.1's flow, rebuilt in run r33, gives the current flow's databases on one
  outcome, but r28's own databases are lost and neither release run of 1.2 got r23's outcome.

- SRAM models: the kit's SRAMs have one typical view and no layout, so every SRAM path, the load
  window's power and the IR drop are estimates; with the models scaled to the corner, read data of
  three SRAMs misses setup at SS by up to 45.3 ps on the first stepping of RTL cab746f (`make
  margins`, run r35; release 1.1's r28: eight SRAMs, up to 63.6 ps).
- Clock construction aims: the mean `core_clk` insertion is 392.9 ps at SS against about 300 ps
  (run record r20, r21) and the SRAM clock lead 55.9 to 102.9 ps against 40 to 60 ps (run record r19);
  `signoff`'s clock targets, the SRAM margins and the clock budget hold.
- The flow does not repeat exactly: the first stepping's clock repair breaks a wire-length tie of
  `optimize_mirroring` in hash order of net pointers (run record r26), the compact's clock repair
  mirrored two cells either way in two repeats (run record r32), and later stages were not checked
  for ties of their own.
- Each incremental route of the second stepping takes about 40 minutes and 30 GB, and each reroute
  moves its neighbours' coupling (run record r20); a stop on DRT-1231 costs a whole new route (run
  record r25).
- The Liberty views carry no derate and only late clock-to-output arcs, and keep the BUFx2 input
  driver (hold understated by 12.5 ps median); a top applies the integration notes' fixed view
  corrections, which a database with more optimism outgrows: run r35's first stepping outgrew
  release 1.1's by up to 10 ps, and the corrections were raised to cover it (integration notes, View
  corrections). The second stepping of RTL cab746f has not been measured against them.
  The three SPEF views are one extraction, since the kit's rules hold one model.
- On release 1.1's RTL, equivalence against the RTL rested on 20,000 random cycles for 8
  `frames.context_tag` bits, and 11 `m_axi_awaddr` bits were not compared there.
- Five mutants of the draw cannot be seen at any port (run r34), and the crossing race test passes
  on the RTL before the crossing change too (design review).
- The core can accept a job in the cycle a register request reaches it; the interface note states
  the order as the ports show it (design review, case 27).
- In the bench, a table access requested in core reset shows its acknowledge only in the long
  resets.
- The five-cycle close bound does not hold after a repeated field of count zero, which the host
  does not write (interface note, Object memory).
- Placement packs the logic west and north; spreading cost 240 ps at placement (run r17).
- The idle-power check takes SRAM read data at zero activity and compares SPEF dates only; the
  scan shift check reads a flat netlist with empty SRAM models.
- Two `make` runs side by side on one build folder can build one stage twice; run one at a time.
