# Cygnus-SER

Cygnus-SER is the reverse-order protocol-buffer serializer engine of an RPC offload chip. It takes a
128-bit job descriptor, walks the message type's schema from its own tables, reads the object graph
through a 256-bit AXI4 read port, and writes the message in wire format downward through a 256-bit
AXI4 write port so that it ends exactly at the buffer end, with every length prefix known when it
is written. It is one flat level, `cygnus_ser`, in ASAP7 at 1.0 GHz, with 16 SRAM macros.

![Routed second stepping of the release run, cells coloured by unit](runs/r28_final.png)

The release run's second stepping, fill left out: the staging ring's macros in the north-east, the
schema tables along the south edge, the frame stack on the west edge, and the fetch unit (green),
encoder (orange), shifter (red) and walker (blue) between them.

## Status

Release 1.1, from commit b184674; this README and the run records were written after it. Its release
run, r28, built both steppings from a clean checkout of that commit beside the locked limits with
`make signoff SIGNOFF_ARGS=--release`, and `signoff` (the machine's sign-off command) gave SIGNOFF
PASS under `--release` on both: `cygnus_ser` (29 checks pass, 5 not applicable) and `cygnus_ser_eco`
(30 pass, 4 not applicable), `lock` and `record` among them. `signoff/pending` is empty. On r28's
databases every project check passed: scan shift, four-state, `make figures`, idle power (8.3%),
views of both steppings, `make margins`, `make clock-budget`, `make top-timing` and the ECO's change
count. The first stepping's clock repair has two outcomes (run record r26). r28 gave that of release
1.0's runs r19 and r23, with the same DEF and netlist as r23, and built its second stepping from it;
the other outcome, r24's, has its second stepping signed off with the same ECO scripts in run r25
(`signoff run`, PASS, within 2% of the record). `signoff run --only drc --seed N` for N from 1 to 10
found nothing beyond the kit's stock classes on either of r28's steppings (237 and 238 of the die's
442 windows with the release run's own; run record r28). Nothing is open in `signoff`. Every figure
on an SRAM path, the power and the IR drop are estimates, because the kit's SRAMs have one typical
model, and with that model scaled to the corner eight SRAMs' read data misses setup at SS (known
weaknesses).

## Targets and figures

First stepping (`signoff/cygnus_ser.toml`): the design as closed from the frozen RTL.

| Target | Limit | Release run r28 | r24, where it differs |
|---|---|---|---|
| Bench: every run passes, RTL and both netlists | 9 runs | 9 of 9; gate-level 18 of 18 | |
| Line and branch coverage | 90% | 99.7% and 98.8% | |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | |
| Scalar fields, string and packed bytes per kcycle | 950; 30,400; 30,400 | 955; 30,853; 31,348 | |
| Equivalence against synthesis and RTL | proved | pass with scan held off; against the RTL 8 of 40,337 points rest on random cycles and 11 `m_axi_awaddr` bits were not compared | |
| Crossings, structure, constraints, exceptions | listed | pass | |
| Cells | at most 100,000 | 65,001 synthesized and 16 macros; 82,405 placed | 82,410 placed |
| Die area | 42,000 to 43,400 um2 | 42,961 um2 | |
| Setup at SS, both modes | 0 ps | +10.0 ps | +10.1 ps |
| Hold at FF and SS, both modes | 0 ps | +10.1 ps and +35.2 ps | +10.0 and +34.5 ps |
| Data transition | 100 ps | 90.4 ps at SS | 98.4 ps |
| Clock transition | 60 ps | 45.4 ps; registers 48.2 ps at SS (`make figures`) | 44.2; 47.1 ps |
| Port register skew | 50 ps | 39.8 ps | 40.2 ps |
| Clock insertion, `core_clk` mean at SS (aim about 300 ps) | reported | 365.8 ps; 392.9 ps by `make figures` | 364.9; 391.9 ps |
| SRAM clock lead (aim 40 to 60 ps) | reported | 55.9 to 102.9 ps, 3 of 16 in the aim | 54 to 103 ps |
| SLVT share; hold buffers against cell area | 35%; 10% | 6.66%; 2.41% | 6.64% |
| Idle against full-load power | 15% | 8.3% (`make idle-power`) | |
| Static IR drop, VDD and VSS | 3% | 1.60% and 1.82% | |
| Router violations, DRC, LVS | none | none (DRC: stock classes only) | |
| Power in the load window, TT | | 115.8 mW, 87.6 mW of it the SRAMs' | |
| Scan shift, 9 chains; outputs known after reset | pass | pass (`make scan-shift`, `make four-state`) | |
| SRAM pins with the lead chains 5% slow or fast | positive | read setup +19.6 ps and +19.5 ps (second stepping) at worst, hold at FF +31.8 and +26.8 ps (`make margins`) | +22.9 and +23.2 ps (r24, r25); +32.2 and +27.2 ps |
| Supply-induced jitter at SS | 20 ps | 14.1 ps on register paths, 16.8 ps on SRAM paths, both steppings (`make clock-budget`) | 16.9 ps on SRAM paths |
| Top on the views against the block | positive, at most 1 ps above | every group meets, both steppings, 2.1 to 4.4 ps below the block | 3.0 to 9.9 ps below (r24, r25) |

The SRAM paths' slacks, the power and the IR drop are estimates (known weaknesses).

Second stepping (`signoff/cygnus_ser_eco.toml`): a timing ECO on the first stepping's routed
database, with 10 ps of hold uncertainty and a 75 ps transition limit (closure notes, Second
stepping).

| Target | Limit | Release run r28 | r25, from r24's outcome |
|---|---|---|---|
| Frozen clock tree, ports, pins, outline and logic | unchanged | pass | pass |
| Equivalence against the base's synthesis | proved | pass | pass |
| Instances added and moved | 2% and 5% | 0.039% (32) and 0%; 64 Vt swaps | 0.049% (40) and 0% |
| Setup at SS | 0 ps | +8.3 ps | +9.5 ps |
| Hold at FF and SS, 10 ps uncertainty | 0 ps | +3.8 and +30.2 ps | +4.4 and +29.9 ps |
| Data transition | 75 ps | 74.9 ps at SS (`_075892_/B1`) | 74.9 ps |
| Router violations, DRC, LVS | none | none | none |
| Static IR drop, VDD and VSS | 3% | 1.60% and 1.81% | 1.82% at worst |
| Power in the load window, TT | | 115.8 mW | 115.8 mW |

## Using the repository

The project needs the installed tools of this machine: `signoff` (the machine's sign-off command,
which is the project's sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, KLayout with its Python module, and
Python 3 with `pytest` and `protobuf` (CI installs the last two). The test command, which CI runs,
is `make ci` (about 20 minutes): the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state simulation, the flow through global placement
with the floorplan check, `signoff run --early` and the ECO's route retry test.

| Target | What it does |
|---|---|
| `make gds` | The first stepping: synthesis, floorplan, placement, clock tree, route, routed repair, fill, GDS (stages `synth` to `final` also run alone) |
| `make eco` | The second stepping from the first's routed database |
| `make signoff` | Both steppings built and signed off with `signoff`, and the project's checks on the first (`SIGNOFF_ARGS=--release` for a release) |
| `make views` | Hand-off views of both steppings in `build/views/` |
| `make figures`, `make idle-power`, `make scan-shift`, `make four-state` | Project checks of the first stepping (in `make signoff`) |
| `make margins`, `make clock-budget`, `make top-timing`, `make eco-changes` | Project checks of both steppings |

`build/` holds every result and is not committed, and a stage reruns only when the content of its
inputs changes. The documents are in `doc/`: the plan, the interface note, the design review, the
integration notes and the closure notes, which give every target, each check's failing inputs, the
RTL freeze and the known weaknesses in full. Run records are in `runs/` (`runs/runs.csv` lists
every run).

## Known weaknesses

Each is given in full in the closure notes, Known weaknesses.

- SRAM models: the kit's SRAMs have one typical view and no layout, so every SRAM path, the load
  window's power and the IR drop are estimates; with the models scaled to the corner, read data of
  eight SRAMs misses setup at SS by up to 63.6 ps (`make margins`, run r28; r25: 58.4 ps).
- Clock construction aims: the mean `core_clk` insertion is 392.9 ps at SS against about 300 ps
  (run record r20, r21) and the SRAM clock lead 55.9 to 102.9 ps against 40 to 60 ps (run record r19);
  `signoff`'s clock targets, the SRAM margins and the clock budget hold.
- The first stepping's flow does not repeat exactly: clock repair's `optimize_mirroring` breaks a
  wire-length tie in hash order of net pointers (run record r26); later stages were not checked
  for ties of their own.
- The second stepping from r24's outcome (run r25) was signed off with `signoff run`, not in a
  release run; from r23's it was, in r28. Run r27 was stopped after its second
  round once r28 covered r23's outcome (run records r25, r27, r28).
- Each incremental route of the second stepping takes about 40 minutes and 30 GB, and each reroute
  moves its neighbours' coupling (run record r20); a stop on DRT-1231 costs a whole new route (run
  record r25).
- Up to run r24 the ECO's over-limit report named only the worst pin (run record r25); r28 rebuilt
  r23's second stepping with the fixed report and got the same DEF and netlist (run record r28).
- The Liberty views carry no derate and only late clock-to-output arcs, and keep the BUFx2 input
  driver (hold understated by 12.5 ps median); a top applies the integration notes' fixed view
  corrections, which a database with more optimism outgrows (integration notes, View corrections).
  The three SPEF views are one extraction, since the kit's rules hold one model.
- Equivalence against the RTL rests on 20,000 random cycles for 8 `frames.context_tag` bits, and 11
  `m_axi_awaddr` bits were not compared there.
- Four control mutants cannot be seen at any port, and the crossing race test passes on the RTL
  before the crossing change too (design review).
- The core can accept a job in the cycle a register request reaches it; the interface note states
  the order as the ports show it (design review, case 27).
- The bench does not check the core outputs from the third edge after a reset falls to the fourth
  after it rises, and a table access requested in core reset shows its acknowledge only in the long
  resets.
- The five-cycle close bound does not hold after a repeated field of count zero, which the host
  does not write (interface note, Object memory).
- Placement packs the logic west and north; spreading cost 240 ps at placement (run r17).
- The idle-power check takes SRAM read data at zero activity and compares SPEF dates only; the
  scan shift check reads a flat netlist with empty SRAM models.
- Two `make` runs side by side on one build folder can build one stage twice; run one at a time.
