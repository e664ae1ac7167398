# Cygnus-SER

Cygnus-SER is the reverse-order protocol-buffer serializer engine of an RPC offload chip. It takes a
128-bit job descriptor, walks the message type's schema from its own tables, reads the object graph
through a 256-bit AXI4 read port, and writes the message in wire format downward through a 256-bit
AXI4 write port so that it ends exactly at the buffer end. Every length prefix is known when it is
written, so nothing is patched. It is one flat level, `cygnus_ser`, in ASAP7 at 1.0 GHz, with 16
SRAM macros.

![Routed design, cells coloured by unit](runs/r15_final.png)

The picture is the routed and filled database of run r15, with fill left out: the staging ring's
four macros in the north-east corner, the schema tables along the south edge with a gap for the
south pins, the frame stack on the west edge, and the fetch unit (green), encoder (orange), shifter
(red) and walker (blue) between them. Unnamed logic is grey.

## Status

The design is **not signed off**. The RTL is frozen (below). The flow runs from synthesis through
scan, clock tree, global and detailed routing and fill to a GDS, and `signoff` has run whole on the
routed database of run r15 in both modes at SS, TT and FF, with 21 checks passing and routing, IR,
DRC, LVS, slack, clocks and electrical failing. A recording run on the same database gave the same
figures and wrote `runs/signoff.csv`. Every failing item stands in
`signoff/pending` with its figure, and the runs are recorded in `runs/`.

The figures are from run r15 (commit 85b7fa8, routed from the placement of r13, commit 18f3aa7),
measured by `signoff run` on its routed database unless the run column names a project check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, every run passes, RTL and both netlists | 9 runs | 9 of 9 pass; gatesim 18 of 18 | r15 |
| Line and branch coverage | 90% | 99.7% lines, 98.8% branches | r15 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | r15 |
| `scalar_fields_per_kcycle` | at least 950 | 955 | r15 |
| `string_bytes_per_kcycle` | at least 30,400 | 30,853 | r15 |
| `packed_bytes_per_kcycle` | at least 30,400 | 31,348 | r15 |
| Equivalence, netlist against synthesis and against RTL | proved | pass | r15 |
| Crossings, structure | listed | pass | r15 |
| Cells | about 50,000 | 64,806 synthesized (open: `planned_cells`) | r15 |
| Setup at SS, 30 ps uncertainty | 0 ps | -20.2 ps, 35 endpoints (open) | r15 |
| Hold at SS and FF, 5 ps uncertainty, `func` | 0 ps | +3.9 ps at SS, -0.3 ps at FF on one scan input (open) | r15 |
| Hold in `shift` | 0 ps | -333 ps on 80 crossing endpoints (open) | r15 |
| Data transition | 100 ps | 107 pins over at SS, worst the clock root's input at 200 ps (open) | r15 |
| Clock transition | 60 ps | 55.8 ps at TT (signoff); 64.0 ps at SS, 52.8 ps at FF (open at SS) | r15, `make figures` |
| Port register skew | 50 ps | 60.6 ps at SS (open) | r15 |
| SLVT share of cells | at most 35% | 6.74% | r15, `make figures` |
| Hold buffers against cell area | under 10% | 5.06% (7,736 buffers, 566 um2) | r15, `make figures` |
| Idle power against full load | at most 15% | 7.6% (1.94 mW against 25.4 mW, estimated parasitics) | r15, `make idle-power` |
| Static IR drop per rail | 3% | VDD 5.54%, VSS 15.3% (open) | r15 |
| Router violations, DRC, LVS | none | 46 markers, 24 DRC markers and one short group, all at the top-edge ground rail (open) | r15 |
| Utilization (cells, taps and macros over the core) | 52% at the floorplan | 52.0% at the floorplan, 56.7% final | r13, r15 |
| Clock insertion, SS / FF, core_clk mean | | 505 / 264 ps, skew 128 / 74 ps | r15, `make figures` |
| SRAM clock lead over the registers that drive them | 40 to 60 ps | 37 to 86 ps, 6 of 16 within (open) | r15, `make figures` |
| Scan shift through every chain | 9 chains | pass, 8 x 1,551 or 1,552 on core_clk and 118 on cfg_clk | r15, `make scan-shift` |
| No control output unknown after reset (Icarus, four-state) | 11 outputs known | 11 of 11 known for 200 cycles | r15, `make four-state` |
| ECO sizing: nets at 75 to 100 ps, hold endpoints within 5 ps | recorded | 1,231 nets (48 over 100 ps); 1 endpoint at SS, 46 at FF | r15, `make figures` |
| Power in the load window, TT | | 113.1 mW, of which SRAMs 87.5 mW | r15 |

Open items stand in `signoff/pending`. `LINE_COUNT` is 4: at 2 the block has 60,153 cells but the
scalar figure falls to 641, and at 3 to 942 (runs r04 and r05).

## Project checks

Each of the project's own checks fails on a missing input, a report it cannot read, a crash or a
time-out, and each was seen to fail on a bad input:

| Check | Seen to fail on |
|---|---|
| `make scan-shift` (`checks/scan_shift.sh`, `--self-test`) | copies of the netlist with one scan input moved to another net, and with one stage's scan enable tied low |
| `make figures` (`checks/layout_figures.tcl`) | a database without a clock tree, a missing database, one SPEF without the other, and a hold-buffer pattern that matches other cells |
| `make idle-power` (`checks/idle_power.sh`) | a missing SPEF, a bench run without its FIGURE lines, and swapped windows (ratio 2,916%) |
| `make four-state` (`checks/four_state.sh`) | the RTL before commit 8dabe8b, whose `m_axi_wlast` was unknown after reset |

## RTL freeze

The RTL is frozen at commit 18f3aa7. Later RTL changes need a reason from a report, a review or a
failing test.

| Figure | Value | Run |
|---|---|---|
| Synthesized cells | 64,806 by `signoff`'s count (64,822 in the synthesis report) | r13, r15 |
| Standard-cell area after the scan swap | 9,411 um2 | r13 |
| Die and core outline (the core equals the die) | 251.856 x 168.480 um | r13 |
| Macros | 16, 12,660 um2 | r13 |

## Known weaknesses

These were found by probes, by the testbench's author, by the project's own checks or by reasoning,
and are not fixed yet.

- Seven mutants survive the bench (the bars pass at 27 of 30 and 16 of 20): a clock gate's test
  enable, bit 36 of the frame SRAM's write data (needs nesting deeper than four with scattered
  objects), two clock-gate enables that only save power, the walker's early frame pop and its
  simple-field test, and the frame stack's pending counter.
- The five-cycle close bound is not held when a submessage's last present field is a repeated
  field of count zero, which the host does not write (interface note, Object memory). The
  assertion in the shifter exempts exactly those closes.
- If a core reset ends within about three core cycles of the configuration side dropping a
  request that the core had already performed, the core can perform it again and raise a short
  acknowledge, which a following access could take as its own. The bench does not reach it, and
  a fix needs a sequence tag on the crossing.
- The bench cannot align a table access and `job_valid` in one cycle across the two clock
  domains, so that case of the interface note is not tested at the ports.
- The SRAM clock taps are placed from an estimate fitted on this floorplan. After repair the SRAMs
  stand 35 to 83 ps ahead of the registers that drive them, against the plan's 40 to 60 ps.
- Clock-gate enables are the worst setup paths after the tree, because a gate's clock pin sits
  ahead of its subtree.
- The idle-power check cannot give the SRAMs' read data its simulated activity (OpenSTA leaves
  those pins at zero), which it estimates at 0.3% of load power. The SRAMs' own power is left out,
  as the target is standard-cell power. Their Liberty counts clock power whether or not the SRAM
  is enabled.
- The scan shift check reads only a flat netlist, and the SRAMs are empty models there.
- The die's top-edge ground rail meets the north pins' wires: every router marker, short, DRC
  marker and the LVS short of run r15 lies there. The bottom row is already removed for the same
  reason.
- The shift constraints time the crossings between `cfg_clk` and `core_clk` as synchronous, so
  shift mode misses hold on them.
- The flow has no port-buffering step, and the core clock's root buffer takes 200 ps of transition
  at SS from the port's BUFx2 driver.
- The second stepping's ECO is not started. A detailed-route repair on the routed database is not
  written yet, nor are the hand-off LEF, Liberty and SPEF views.

## Using the repository

The project needs the installed tools of this machine: `signoff` (the sign-off command, which is the
project's sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, KLayout with its Python module, and
Python 3 with `pytest` and `protobuf` (CI installs the last two).

The test command, which CI runs, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the
four-state simulation, the flow
through global placement with its checks and the floorplan check, and `signoff run --early` on the
placed database. It takes about 20 minutes.

| Target | What it does |
|---|---|
| `make model` | Model tests, including the check that `tests/cases` equals the generator's output |
| `make cases` | Regenerates `tests/cases` from the model |
| `make bench` | `signoff` lock, design and bench checks |
| `make function` | The bench with coverage and mutants |
| `make four-state` | Icarus four-state run: no control output unknown after both resets |
| `make synth` | ORFS synthesis at the WC corner |
| `make floorplan`, `make place` | Floorplan and power grid, then placement with scan stitching |
| `make timing-placed` | Placed timing at SS |
| `make cts` | Clock tree, SRAM clock taps, and setup and hold repair at SS and FF |
| `make route` | Global route with repair, then detailed route |
| `make final`, `make gds` | Fill and the hand-off views (database, DEF, netlists), then the GDS |
| `make ci-flow` | Flow through global placement with its checks |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | The layout picture in `runs/` |
| `make scan-shift` | Scan shift simulation through every chain of the final netlist (Icarus) |
| `make figures` | SLVT share, hold-buffer area, utilization, clock insertion, skew and transition, SRAM clock lead, and the ECO's sizes |
| `make idle-power` | Idle against full-load standard-cell power from the workload run's two windows (Verilator, OpenSTA) |
| `make sources` | Writes the IR feed points from the final M7 straps and fails if they changed |
| `make signoff` | Builds to GDS, then runs the whole `signoff` run and the project's own checks |

`build/` holds every result and is not committed. Each stage reruns only when the content of its
inputs changes. The documents are in `doc/`: the plan, the interface note, the design review and
the integration notes. Run records are in `runs/`.
