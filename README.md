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

![Routed compact derivative of the frozen RTL, cells coloured by unit](runs/r38_compact_final.png)

The compact derivative after its port margin stage (run r38): the same macros on a die of
38,547 um2, the frame stack in the pocket under the ring, and the logic at 65.6% utilization.

## Status

The RTL was changed after release 1.1 for two defects, and it is frozen again at commit cab746f
(closure notes, RTL freeze). Closes at nesting depth five and deeper were placed up to seven cycles
after their last body byte against the bound of five, and the scalar figure fell to 937 when a
workload's bitmap and slot lines did not fit the line buffer. The frame stack now refills its flop
slots from its SRAMs, presence reloads no longer hold up the fields behind them, and the line
buffer replaces its least recently used line. On the frozen RTL every bench run passes, coverage
and mutants pass, and the lowest scalar figure is 990.

What is closed and what is open on the frozen RTL (run records r37 and r38):

- Closed: release run r38, `make signoff SIGNOFF_ARGS=--release` over the three levels at commit
  a9520bc, gave SIGNOFF PASS on the first stepping `cygnus_ser` (29 checks pass, 5 not
  applicable), on the second stepping `cygnus_ser_eco` (30 pass, 4 not applicable) and on the
  compact derivative `cygnus_ser_compact` (29 pass, 5 not applicable). Every project check of the
  levels passes, and across the levels the views, the SRAM margins, the clock budget and the
  top-timing check of every group pass. Release 1.2 (the compact derivative and the frozen RTL) is
  signed off from that run; the commits after a9520bc change documents and comments only.
- Open: none of the specification's targets. The thin margins and estimates that remain are under
  Known weaknesses. `signoff/pending` is empty.

The layouts: the first stepping is run r35's (stages at 80c24a7 and 91026da, rebuilt by content
stamps without change since); the second stepping is run r35's rounds with run r37's load split by
extraction (commit 3c9d44b); the compact is run r36's (rounds at 8cfbc28) with run r38's port
margin stage (commit a9520bc). Release 1.1, from commit b184674 (RTL 55cac54), is the previous
signed-off release (release run r28). Every figure on an SRAM path, the power and the IR drop are
estimates, because the kit's SRAMs have one typical model (known weaknesses).

## Targets and figures

Function of the frozen RTL (cab746f), from release run r38 (the same on each level):

| Target | Limit | r38 |
|---|---|---|
| Bench: every run passes, RTL and both netlists | 11 runs | pass (bench 15 of 15 items, gate-level 22 of 22) |
| Line and branch coverage | 90% | 99.6% and 98.4% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 |
| Scalar fields (lowest of three layouts), string and packed bytes per kcycle | 950; 30,400; 30,400 | 990; 30,853; 31,348 |
| Equivalence against synthesis and RTL | proved | pass with scan held off; against the RTL 8 of 40,631 points rest on 20,000 random cycles |
| Crossings, structure, constraints, exceptions | listed | pass |
| Synthesized cells | at most 100,000 | 66,480 and 16 macros |

Layouts, from release run r38 (`signoff` under `--release`, then the project checks of each level):

| Target | Limit | First stepping | Second stepping | Compact |
|---|---|---|---|---|
| Die area; width over height | 42,000 to 43,400 um2 (compact at most 38,600 um2; 1.485 to 1.515) | 43,254 um2 | 43,254 um2 | 38,547 um2; 1.4886 |
| Cells placed; cell area; utilization | at most 100,000 cells | 84,672; 11,710 um2; 57.4% | 84,768; 11,722 um2; 57.4% | 90,793; 12,165 um2; 65.6% |
| Setup at SS; hold at FF and SS | 0 ps (second stepping and compact: 10 ps hold uncertainty) | +7.8 ps; +4.0 and +30.4 ps | +10.5 ps; +3.0 and +28.1 ps | +11.2 ps; +1.9 and +29.3 ps |
| Data transition at SS | 100 ps (second stepping and compact: 75 ps) | 97.9 ps | 74.99 ps | 74.2 ps |
| Clock transition at TT; port register skew at SS | 60 ps; 50 ps | 41.0 ps; 46.6 ps | 39.9 ps; 46.7 ps | 29.5 ps; 39.4 ps |
| Static IR drop, VDD and VSS | 3% | 0.91% and 1.10% | 0.91% and 1.10% | 1.10% and 1.44% |
| Router violations, DRC, LVS | none | none (DRC: stock classes only, 89 of 442 windows) | none | none |
| Power, workload at TT | reported | 117.2 mW | 117.3 mW | 116.8 mW |
| SLVT share; hold buffers against cell area; idle against full-load power | 35%; 10%; 15% | 6.80%; 2.76%; 9.4% | not run on its own | 6.25%; 3.18%; 9.4% |
| Scan shift, 9 chains; outputs known after reset | pass | pass; pass | not run on its own | pass; pass |
| Frozen tree, ports, pins, outline and logic; instances added and moved | unchanged; 2% and 5% | | unchanged; 0.113% (96) and 0.002% (2); 109 Vt swaps | |
| Inputs' only load their port buffers | within 40 um | | | 7.0 um at most |
| `core_clk` insertion at SS (aim about 300 ps); SRAM clock lead (aim 40 to 60 ps) | reported | 423.3 ps by `make figures`; 49.5 to 79.2 ps, 4 of 16 in the aim | the first stepping's tree | 365.8 ps by `make figures`; 51.5 to 90.2 ps, 4 of 16 in the aim |

Checks across the levels (release run r38):

| Target | Limit | First stepping | Second stepping | Compact |
|---|---|---|---|---|
| Views: LEF, Liberty at SS, TT and FF, SPEF, netlist, SDCs, pin order | complete and consistent | pass | pass | pass |
| Top on the corrected views against the routed block | every group meets, at most 1 ps above the block | all 40 groups meet (20 at SS, 20 at FF); least 7.1 ps (`scan_out` setup at SS), 3.0 to 5.4 ps below the block | all 40 meet; least 7.1 ps, 3.0 to 5.4 ps below | 40 meet; least 6.7 ps (`scan_out` setup at SS, 10.2 ps in the block), 3.0 to 3.9 ps below |
| SRAM pins with the lead chains 5% slow or fast | positive | no slack at or below zero; least read setup at SS +42.5 ps | the same; +42.2 ps | the same; +11.8 ps |
| Supply-induced jitter at SS | 20 ps | 17.3 ps | 17.3 ps | 15.7 ps |

## Using the repository

The project needs the installed tools of this machine: `signoff` (the machine's sign-off command,
which is the project's sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, KLayout with its Python module, and
Python 3 with `pytest` and `protobuf` (CI installs the last two). The test command, which CI runs,
is `make ci`, which CI runs with `-j2` (20 to 35 minutes; 34 minutes beside release run r38): the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state simulation, the flow of the first stepping and
of the compact through global placement with the floorplan check and `signoff run --early`, and the
ECO's route retry test.

| Target | What it does |
|---|---|
| `make gds` | The first stepping: synthesis, floorplan, placement, clock tree, route, routed repair, three routed rounds, fill, GDS (stages `synth` to `final` also run alone) |
| `make eco` | The second stepping from the first stepping's last routed round |
| `make compact`, `make compact-STAGE` | The compact derivative to GDS (its rounds are followed by the port margin stage), or one of its stages |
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

- The levels sign off with thin margins: the first stepping's data transition is 97.9 ps against
  100, its port register skew 46.6 ps against 50 and its hold +4.0 ps at FF; the second stepping's
  data transition is 74.99 ps against 75 (272 pins over 72 ps) and its hold +3.0 ps at FF; the
  compact's hold is +1.9 ps at FF and its data transition 74.2 ps against 75 (release run r38).
- Each routed round of every level, and the second stepping's load split, stops once on DRT-1231
  at `fetch.queue_kind[2][0]$_DFFE_PP_/SE` and routes on its second attempt; the compact's first
  round needed three attempts (runs r35 to r37). A round's route took 30 to 90 minutes.
- The levels' own routed rounds have no route clean-up stage: a router marker left in their last
  round would be found only by `signoff`'s routing check (the second stepping's clean-up covers
  its own rounds).
- A level's own routed rounds split clock loads over 57 ps after the tree was balanced (the
  compact's 21 in run r36, the first stepping's five in run r35), and the port register skew and
  the SRAM leads are not balanced again; sign-off judges them as built.
- OpenSTA applies the SDC's clock transition limit to no pin, so the flow measures clock pins
  itself, at SS against 57 ps on its own extraction. Sign-off judges them at TT (41.0 ps at worst
  on the first stepping); the difference between the two extractions was not measured.
- The compact's port margin stage holds 10 ps of port setup at SS by the flow's extraction, counted
  from the mean register arrival, and its guards on hold, setup and transition were not seen to
  fail (no swap in its trials moved them). The steppings have no such stage; their least port group
  kept 10.1 ps in the block against corrections with 3 ps of allowance.
- The compact's view corrections are measured on its own database, so the top-timing check that
  its views are not more optimistic than the block holds for it by construction; only the check
  for negative slack at the top tests its views. Its timing-driven global placement diverges and
  reverts to an iteration at 0.18 overflow in every setting that keeps its repair (design review,
  case 34). The floorplan check's input reach is measured to the nearest row, which every pin meets
  within 1 um, so the port buffers' 40 um reach rests on `make port-buffers`.
- The frame stack's refills are never late with the walker as it is, so the bench never reaches
  the stack's own SRAM reads for a pop or close, a cancelled refill or a shared read. Those ran
  only in a scratch unit test, which is not kept.
- Each move of the walk to a lower presence word costs one cycle for the reload's token (scalar
  figures 990 to 992, run r34).
- The first stepping's final DEF and netlist equal r28's only where clock repair gives r23's
  outcome. Release 1.1's flow, rebuilt in run r33, gives the current flow's databases on one
  outcome, but r28's own databases are lost and neither release run of 1.2 got r23's outcome.
- SRAM models: the kit's SRAMs have one typical view and no layout, so every SRAM path, the load
  window's power and the IR drop are estimates; with the models scaled to the corner, read data of
  three SRAMs on each level misses setup at SS, by up to 45.3 ps on the first stepping, 45.5 ps on the second and 76.0 ps on the compact (`make margins`, release run r38).
- Clock construction aims: the mean `core_clk` insertion at SS is 423.3 ps on the first stepping
  and 365.8 ps on the compact by `make figures`, against about 300 ps, and the SRAM clock lead is
  49.5 to 79.2 ps and 51.5 to 90.2 ps, 4 of 16 within 40 to 60 ps on each (release run r38);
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
  corrections, which a database with more optimism outgrows. The second stepping after its load
  split is timed with them (every group meets, release run r38) but was not measured without them.
  The three SPEF views are one extraction, since the kit's rules hold one model.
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
- The second stepping's own project checks (SLVT share, hold buffers, idle power, scan shift) are
  not run on its database; its netlist differs from the first stepping's by 96 buffers and 109 Vt
  swaps.
- Two `make` runs side by side on one build folder can build one stage twice (run record r37); run
  one at a time. The second stepping's route clean-up stage writes its database with its input's
  date, so it runs again, copying its input, in every `make`.
- The integration notes give the outline, pins, view corrections and the compact's figures of the
  frozen RTL's layouts; their other figures (port timing windows, load-window power, view checks)
  are from runs r19 to r23 of an earlier RTL and are to be measured again before a top relies on
  them.
