# Cygnus-SER

Cygnus-SER is the reverse-order protocol-buffer serializer engine of an RPC offload chip. It takes a
128-bit job descriptor, walks the message type's schema from its own tables, reads the object graph
through a 256-bit AXI4 read port, and writes the message in wire format downward through a 256-bit
AXI4 write port so that it ends exactly at the buffer end. Every length prefix is known when it is
written, so nothing is patched. It is one flat level, `cygnus_ser`, in ASAP7 at 1.0 GHz, with 16
SRAM macros.

![Routed design, cells coloured by unit](runs/r19_final.png)

The picture is the routed and filled database of run r19, with fill left out: the staging ring's
four macros in the north-east corner, the schema tables along the south edge with a gap for the
south pins, the frame stack on the west edge, and the fetch unit (green), encoder (orange), shifter
(red) and walker (blue) between them. Unnamed logic is grey.

## Status

The block has two steppings. The first is the design as closed from the frozen RTL, and the
second is a timing ECO on its routed database. `signoff` is the machine's sign-off command, and
`signoff/pending` lists what is still open. The project's own checks cover what `signoff` does not
measure (see Project checks below).

This is release 1.0. The design is **not signed off** as a whole: `signoff` gives SIGNOFF PASS on
both steppings, but two of the plan's own targets are missed. The SRAM clock lead fails the
project's figures check, and the mean clock insertion delay, which that check reports but does
not judge, stays above the plan's aim of about 300 ps. Both stay open after three or more attempts
each (runs r15, r16, r18 and r19 for the lead, runs r16, r19 and r21 for the insertion), and stand
in `signoff/pending` with their best figures and what limits them. Every other project check
passes.

`signoff` passes `cygnus_ser` (run r19, 28 checks pass, the rest not applicable) and
`cygnus_ser_eco`, the second stepping, a timing ECO for 10 ps of hold uncertainty and 75 ps of data
transition (run r20, 29 checks pass, the rest not applicable). signoff 1.6d passed the r19 and r20
databases again.

The first stepping's figures are from run r19: the RTL frozen at commit 55cac54 and the flow of
commit b2fe9cd, from the floorplan to GDS (synthesis as in run r18), then `signoff run --record`,
measured by `signoff` unless the run column names a project check. The second stepping's are from
run r20: the ECO scripts of commit 6f56a29 on r19's routed database, then `signoff run --record`.

Release 1.0 is the latest commit that carries this README. No stage's command or input has changed
since commit ddb1201. The release run r23 (`runs/r23_release.rst`) built it from a clean checkout
with an empty build folder: `make gds` on commit 4a667cc, then `make signoff SIGNOFF_ARGS=--record`
and the views on commit 5d0fa96 (the same stage inputs). The first stepping came out with every
figure of r19: `--record` left `runs/signoff.csv` unchanged, the feed points are the committed
ones, `signoff` gave SIGNOFF PASS (27 passed; `lock` is not applicable in a clone without the locked
copy, which r19 passed), and the project checks gave what r19 gave, the figures check failing on
the SRAM clock leads. The second stepping, built in three rounds with the same counts as r20 at every round, gave SIGNOFF PASS (28 passed, `lock` again not applicable) with every figure of r20 (`runs/signoff.csv` unchanged again) and 32 instances added (0.039%) and none moved by `make eco-changes`. `make signoff` ended with exit status 2 because the figures check failed on the SRAM clock leads, as in r19. The views of both steppings built in that checkout and pass their
check. The first stepping took 2 h 11 min to GDS, and the whole run 5 h 2 min.

In r23 the first stepping's `signoff` run and the second stepping's incremental route together
needed more memory than the machine has, and the route was paused for ten minutes until the
sign-off had ended. Commit 9792027 therefore runs the first stepping's `signoff` alone before the
two branches; that order was checked with stubbed tools and has not been run end to end. The
earlier release run r22 rebuilt the first stepping equal to r19, instance by instance, and a
session's end stopped it in the second stepping (`runs/r22_release.rst`).

The commits after 6f56a29 change the pending rows, the run records and the documents. They also
make `make signoff` pass `SIGNOFF_ARGS` to both `signoff` runs and order its checks as above, write
each stamp through a temporary file of its own, give the ECO's second and third rounds one recipe
with the same commands, correct comments in the flow scripts and constraints, and drop an unused
argument of the SRAM tap choice. No command of any stage changed. `runs/signoff.csv` holds the
first stepping's figures of r19 and the second stepping's of r20, and run r23 reproduced both sets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, every run passes, RTL and both netlists | 9 runs | 9 of 9 pass; gate-level simulation 18 of 18 | r19 |
| Line and branch coverage | 90% | 99.7% lines, 98.8% branches | r19 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | r19 |
| `scalar_fields_per_kcycle` | at least 950 | 955 | r19 |
| `string_bytes_per_kcycle` | at least 30,400 | 30,853 | r19 |
| `packed_bytes_per_kcycle` | at least 30,400 | 31,348 | r19 |
| Equivalence, netlist against synthesis and against RTL | proved | pass | r19 |
| Crossings, structure, constraints, exceptions | listed | pass | r19 |
| Cells | ceiling 100,000 | 65,001 synthesized (and 16 macros), 82,405 placed | r19 |
| Die area (outline at RTL freeze) | 42,000 to 43,400 um2 | 42,961 um2 | r19 |
| Setup at SS, 30 ps uncertainty, both modes | 0 ps | +10.0 ps | r19 |
| Hold at SS and FF, 5 ps uncertainty, both modes | 0 ps | +10.1 ps at FF, +35.1 ps at SS | r19, `make figures` for SS |
| Data transition | 100 ps | pass, worst 90.4 ps at SS | r19 |
| Clock transition | 60 ps | 45.4 ps (`signoff`); registers 48.2 ps at SS and 45.4 ps at FF | r19, `make figures` |
| Port register skew | 50 ps | 39.8 ps | r19 |
| Clock insertion, core_clk mean at SS | about 300 ps | 365.8 ps (`signoff`); 392.9 ps by `make figures`, reported and not judged (open after three attempts, the last in r21); skew 73.6 ps (`signoff`) | r19, `make figures` |
| SLVT share of cells | at most 35% | 6.66% | r19, `make figures` |
| Hold buffers against cell area | under 10% | 2.41% (3,781 buffers) | r19, `make figures` |
| Idle power against full load | at most 15% | 8.3% (2.33 mW against 28.2 mW, extracted TT SPEF) | r19, `make idle-power` |
| Static IR drop per rail, from the chip's M8 crossings | 3% (2% designed) | VDD 1.60%, VSS 1.82% | r19 |
| Router violations, DRC, LVS | none | none; DRC none beyond the stock classes; LVS pass | r19 |
| SRAM clock lead over the registers that drive them | 40 to 60 ps | 56 to 103 ps, 3 of 16 within (open after attempts in r15, r16, r18 and r19) | r19, `make figures` |
| Scan shift through every chain | 9 chains | pass, 8 x 1,552 or 1,553 on core_clk and 118 on cfg_clk | r19, `make scan-shift` |
| No control output unknown after reset (Icarus, four-state) | 11 outputs known | 11 of 11 known for 200 cycles | r19, `make four-state` |
| Power in the load window, TT | | 115.8 mW | r19 |

Second stepping (`signoff/cygnus_ser_eco.toml`), run r20.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frozen clock tree, ports, pins, pin order, outline and logic | unchanged | pass | r20 |
| Equivalence against the base's synthesis | proved | pass | r20 |
| Instances added and moved | at most 2% and 5% | 0.039% and 0% (32 added, 64 Vt swaps) | r20, `make eco-changes` |
| Setup at SS, 30 ps uncertainty | 0 ps | +8.3 ps | r20 |
| Hold at SS and FF, 10 ps uncertainty | 0 ps | +3.8 ps at FF | r20 |
| Data transition | 75 ps | pass, no pin over at any corner | r20 |
| Router violations, DRC, LVS | none | none; LVS pass | r20 |
| Static IR drop per rail | 3% | pass | r20 |
| Power in the load window, TT | | 115.8 mW | r20 |

`LINE_COUNT` is 4: at 2 the block has 60,153 cells but the scalar figure falls to 641, and at 3 to
942 (runs r04 and r05). The specification's size of about 50,000 cells is an estimate; the plan
is corrected to about 65,000 cells at `LINE_COUNT` 4, and the locked `cells` limit is a ceiling that
the design meets. Two to six lines are accepted, and the scalar figure holds at the chosen four.

## Second stepping

The second stepping is a timing ECO on the first stepping's routed database (`eco/`). Its
constraints (`eco/cygnus_ser_eco_*.sdc`) differ from the base's only in 10 ps of hold uncertainty
and a 75 ps transition limit. It swaps Vt on a copy of the base's repaired, routed database with
the SRAM clock trim off, so that the clock tree stays as placed. Where misses are left, it buffers
and sizes with the clock network held, places only new and resized cells, removes the wires of the
changed nets and routes them again incrementally (`eco/eco_route.tcl`), then fills and streams the
GDS. Its sign-off configuration holds a `[frozen]` table against the base's final database. The
RTL and the base's scripts are unchanged, so `make gds` still rebuilds the first stepping.

The base is built for it: global route repairs transitions to 70 ps and hold to 14 ps over the
uncertainty (the plan, Repair margins). On run r19 that brought the pins over 75 ps after the Vt
swaps from 1,463 (r18) to 33, and hold with 10 ps of uncertainty to +5.1 ps. The buffering step
then runs in three rounds, each on a fresh extraction of the round before, since a reroute moves
the coupling of the nets beside it: in run r20 they added 26, 4 and 2 cells for 33, 4 and 1 pins
over 75 ps, and each incremental route ended with no marker. Within a round, changed and new nets
are estimated from placement under the extraction, and a load that stays over the limit behind a
driver within it gets a buffer halfway along its wire (`runs/r20_eco.rst`). Each round's detailed
route takes about 40 minutes and 30 to 32 GB, so only the first stepping's small checks run beside
it (`make signoff`).

## Project checks

Each of the project's own checks fails on a missing input, a report it cannot read, a crash or a
time-out, and each was seen to fail on a bad input:

| Check | Seen to fail on |
|---|---|
| `make scan-shift` (`checks/scan_shift.sh`, `--self-test`) | copies of the netlist with one scan input moved to another net, and with one stage's scan enable tied low |
| `make figures` (`checks/layout_figures.tcl`) | a database without a clock tree, a missing database, one SPEF without the other, and a hold-buffer pattern that matches other cells |
| `make idle-power` (`checks/idle_power.sh`) | a missing SPEF, a SPEF of another design, a SPEF cut short, a SPEF older than the database, a bench run without its FIGURE lines, and swapped windows (ratio 2,916%) |
| `make four-state` (`checks/four_state.sh`) | the RTL before commit 8dabe8b, whose `m_axi_wlast` was unknown after reset |
| `make eco-changes` (`checks/eco_changes.tcl`) | limits of 0%, a missing database and a file that is no database |
| `make ci-flow` (`checks/floorplan_check.tcl`) | the databases of run r15 (core equal to the die, bottom row removed) |
| `make views` (`flow/scripts/views_check.py`) | a pin order file with one pin deleted, an FF Liberty replaced by the SS one, a missing LEF and an unparsed pin line |

## RTL freeze

The RTL is frozen at commit 55cac54. It was frozen first at 18f3aa7 and changed twice during
closure, each time for a reason from a report or a review:

- The AR channel's output register loads on `~m_axi_arvalid | m_axi_arready` from a registered skid
  entry, so `m_axi_arready` reaches 48 endpoints through five gates instead of 94 through seven
  (r15: -20.2 ps at SS). `m_axi_rready` and the W channel's outputs now come from registers, and
  `job_ready` is one gate behind three registers.
- The register crossing keeps `core_ack` through a core reset and opens the read-result gate only on
  a completed access. Before, a core reset near the end of an access could repeat the access, and a
  register read under a queued job could return the walker's word (the `resets` run now shows it on
  the old RTL). The change was reviewed as the design review describes.

Bench, coverage, mutants and equivalence ran again on the frozen RTL (run r18).

| Figure | Value | Run |
|---|---|---|
| Synthesized cells | 65,001 standard cells and 16 macros (65,017 instances in the synthesis report) | r18 |
| Standard-cell area after the scan swap | 9,443 um2 | r18 |
| Core | 252.288 x 168.480 um, inset 0.54 um from the die | r18 |
| Die | 253.368 x 169.560 um, 42,961 um2 | r18 |
| Macros | 16, 12,660 um2 | r18 |

## Known weaknesses

These were found by probes, by the testbench's authors, by the reviewers, by the project's own
checks or by reasoning, and are not fixed.

- Adding buffers after detailed route is slow: each incremental route of the second stepping takes
  about 40 minutes and 30 to 32 GB, because the router's first pass walks the whole die however few
  nets changed, so nothing else large can run beside it. Each round's reroute also moves the
  coupling of nets beside it, and nets near 75 ps that nobody touched crossed the limit (run r20).
  An extraction in the same session as the router rewrites every wire and drops the router's
  patches (the 2.1 million markers of run r18), so the step reads its extraction from a file.
- The SRAM clock taps are chosen at the clock tree, and the registers' arrivals grow more than the
  taps' through repair and routing. After the Vt trim the SRAMs stand 56 to 103 ps ahead of the
  registers that drive them (run r19), against the plan's 40 to 60 ps, and the chains have no slower
  Vt left. Choosing the taps again after global route failed in the global router and the
  parasitics estimate (run r19).
- The mean clock insertion at SS rose from 359.5 ps (r18) to 392.9 ps (r19) against the plan's
  about 300 ps. Run r20 traced it: the root stands at the centre of its sinks, 154 um from the
  clock pin on the south edge, and the trunk between them, with three BUFx6f repeaters from the
  tree builder's net repair, takes 162 ps before the root. A trunk of one BUFx12f halfway took
  25 ps off at the tree stage (run r21), because each stage costs about 20 ps in the buffer alone.
  The tree is balanced to its deepest gated branches (the walker, shifter and fetch gates, 160 to
  172 ps from the gate to the latest register), so about 90 ps more needs three fewer stages on
  every branch. The trunk was not taken into the flow: it is common to every clock path, so timing
  gains nothing, and it does not reach the target.
- Global placement packs the logic into the west and north (target density 0.60), and the east half
  under the ring stays empty. Spreading it at 0.45 cost 240 ps of WNS at placement (run r17).
- Four mutants of the control draw cannot be seen at any port. Without the walker's early frame pop
  a close takes one more cycle, which only the shifter's close assertion sees, and mutant runs
  strip assertions. The walker's simple-field test only adds loads of field registers that every
  later reader reloads first. `fetch.busy` and the job unit's completion gate enable only change
  when clocks run, which costs power only.
- The crossing race test at the ports (`resets`) passes on the RTL before the crossing change too:
  a repeated table write carries the same data, so no port shows it. The register read under a
  queued job is the test that fails on the old RTL.
- The bench checks the core outputs in reset from the fourth edge after `core_rst_n` falls, one
  edge later than the interface note's third, and does not check the four edges after it rises.
- The bench cannot align a table access and `job_valid` in one cycle across the two clock domains,
  so that case of the interface note is not tested at the ports.
- The five-cycle close bound is not held when a submessage's last present field is a repeated field
  of count zero, which the host does not write (interface note, Object memory). The assertion in
  the shifter exempts exactly those closes.
- The Liberty views keep the specified BUFx2 driver on the data inputs, so they understate hold at
  the inputs by a median of 12.5 ps at SS (at most 38.7 ps, r19). The three SPEF views are one extraction, because the kit's
  extraction rules hold one model.
- The idle-power check takes the SRAMs' read data at zero activity, and its check that the SPEF is
  newer than the database compares file dates only.
- The scan shift check reads only a flat netlist, and the SRAMs are empty models there.
- Two `make` runs started side by side on one build folder can each find a stage out of date and
  build it at once. Run one at a time. Within one `make signoff` the two branches share the build
  folder: they build different stages, their nested runs only check stamps that are already
  written, and each stamp is written through a temporary file of its own and a rename (earlier
  the temporary name was shared, and two runs could leave a stamp half written and start
  synthesis again).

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
| `make route-repair` | Repair on the routed database by Vt swaps (transition, hold, SRAM clock lead), from a SPEF extracted in its own session |
| `make final`, `make gds` | Fill and the hand-off views (database, DEF, netlists), then the GDS |
| `make ci-flow` | Flow through global placement with its checks |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | The placement picture `runs/placed.png`, from the detailed placement. The routed pictures in `runs/` were drawn by the same two scripts from the final database (`PICTURE_ODB`), with fill left out |
| `make scan-shift` | Scan shift simulation through every chain of the final netlist (Icarus) |
| `make figures` | SLVT share, hold-buffer area, utilization, clock insertion, skew and transition, SRAM clock lead, and the ECO's sizes; reads the SPEF that `make signoff` extracts |
| `make idle-power` | Idle against full-load standard-cell power from the workload run's two windows (Verilator, OpenSTA); reads the SPEF that `make signoff` extracts |
| `make sources` | Writes the IR feed points from the final M7 straps and fails if they changed |
| `make eco` | The second stepping: Vt swaps on a copy of the routed database with the second stepping's constraints, three rounds of buffering and incremental route where misses are left, fill and GDS |
| `make eco-changes` | Added and moved instances of the second stepping against the base (at most 2% and 5%) |
| `make eco-signoff` | `signoff run signoff/cygnus_ser_eco.toml` and the change count |
| `make views` | Hand-off views of both steppings in `build/views/` (database, GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDCs, pin order). It builds a missing final database first |
| `make signoff` | Builds the first stepping to GDS, checks the feed points (`make sources`) and runs `signoff` on it alone (about 17 GB at its peak, which does not fit beside an incremental route), then runs two branches side by side (`make -k -j2 base-checks eco-signoff`): `base-checks` runs the project's own checks on the first stepping, and `eco-signoff` builds the second stepping from the routed database (three incremental routes of about 40 minutes and 30 GB each) and runs `signoff` and the change count on it. Every check runs, and the target fails if any failed. `SIGNOFF_ARGS=--record` records the figures |

`build/` holds every result and is not committed. Each stage reruns only when the content of its
inputs changes. The documents are in `doc/`: the plan, the interface note, the design review and
the integration notes. Run records are in `runs/`.
