# Cygnus-SER

Cygnus-SER is the reverse-order protocol-buffer serializer engine of an RPC offload chip. It takes a
128-bit job descriptor, walks the message type's schema from its own tables, reads the object graph
through a 256-bit AXI4 read port, and writes the message in wire format downward through a 256-bit
AXI4 write port so that it ends exactly at the buffer end. Every length prefix is known when it is
written, so nothing is patched. It is one flat level, `cygnus_ser`, in ASAP7 at 1.0 GHz, with 16
SRAM macros.

![Placed design, registers coloured by unit](runs/placed.png)

The picture is the detailed placement of run r08: the staging ring's four macros in the north-east
corner, the schema tables along the south edge with a gap for the south pins, the frame stack on the
west edge, and the fetch unit (green), encoder (orange), shifter (red) and walker (blue) between
them. Unnamed logic is grey.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through detailed placement
have landed, and the block is at the trial-netlist stage. The clock tree, routing, GDS and the full
`signoff` run have not been done yet, so the timing, power, IR, DRC and LVS targets below are open.
The bench figures come from the last commit's bench run (the same figures since run r07), and
the layout figures from the runs named in the table, which are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, every run passes | 9 runs | 9 of 9 pass | last commit |
| Line and branch coverage | 90% | 99.7% lines, 98.8% branches | `make ci` on a clean clone of commit d8e1586 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `make ci` on a clean clone of commit d8e1586 |
| `scalar_fields_per_kcycle` | at least 950 | 955 | r07 |
| `string_bytes_per_kcycle` | at least 30,400 | 30,853 | r07 |
| `packed_bytes_per_kcycle` | at least 30,400 | 31,348 | r07 |
| Cells | about 50,000 | 64,977 (open: `planned_cells`) | r08 |
| Setup at SS, placed, ideal clocks | 0 ps | -22.7 ps WNS, -105.2 ps TNS (open) | r08 |
| Hold at SS and FF, 5 ps uncertainty | 0 ps | not run (no clock tree) | |
| Data transition | 100 ps | 12 nets up to 4.7 ps over at placement (open) | r02 |
| Clock transition | 60 ps | not run (no clock tree) | |
| SLVT share of cells | at most 35% | 10.9% at synthesis | r08 |
| Idle power against full load | at most 15% | not run | |
| Hold buffers against cell area | under 10% | not run | |
| Static IR drop per rail | 3% | not run | |
| Utilization at the floorplan | 52% | 52.0% | r08 |
| No control output unknown after reset (Icarus, four-state) | 11 outputs known | 11 of 11 known for 200 cycles | `make four-state`, last commit |

Open items stand in `signoff/pending`. `LINE_COUNT` is 4: at 2 the block has 60,153 cells but the
scalar figure falls to 641, and at 3 to 942 (runs r04 and r05).

## Known weaknesses

These were found by probes, by the testbench's author or by reasoning, and are not fixed yet.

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
- Not yet written or run: gate-level simulation, the scan shift
  simulation through every chain, clock tree, hold repair, routing, GDS, power, IR drop and the
  full `signoff` run. The second stepping's ECO is not started.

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
| `make ci-flow` | Flow through global placement with its checks |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | The layout picture in `runs/` |
| `make signoff` | The whole `signoff` run (fails until the routed database exists) |

`build/` holds every result and is not committed. Each stage reruns only when the content of its
inputs changes. The documents are in `doc/`: the plan, the interface note, the design review and
the integration notes. Run records are in `runs/`.
