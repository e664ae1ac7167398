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

This README is release 1.1 in preparation, and release 1.1 is not complete. Its release run r24
(its run record in `runs/`) built both steppings from a clean checkout beside the locked limits,
with an empty build folder: the first stepping on commit 69151fe, whose first-stepping flow release
1.1 keeps, and the second stepping on commit 47cef1a. On commit 352476a it then ran the checks that
`make signoff SIGNOFF_ARGS=--release` runs, with both steppings' `signoff --release` runs side by
side. `signoff --release` gives SIGNOFF PASS on the first stepping (29 checks pass, `lock` and `record`
among them, so every recorded figure lies within 2% of release 1.0's; setup +10.1 ps, hold +10.0 ps
at FF). The second stepping fails `electrical`: five pins on input port nets stay over
its 75 ps transition limit at SS after the ECO's three rounds (`job_data[33]` 96.4 ps at the port,
`hold28297/A` 98.4 ps behind it), which r19's database did not have. That miss stands in
`signoff/pending`, so the design is **not signed off**. The feed points are unchanged, `make eco-changes` counts 37 instances added
(0.045%) and none moved, and the four-state and scan shift checks pass. `make figures`, the idle power check, the second stepping's views and `make margins`, `make
clock-budget` and `make top-timing` on r24's databases had not finished when this README was
written. The tables
below therefore still give release 1.0's figures (runs r19 and r20, reproduced by r23, each of
which gave SIGNOFF PASS), with the clock aims listed as reported figures and the new clock checks
run on r23's databases.

Release 1.1 settles what that status rests on:

- The block's clock requirements are the ones that `signoff` judges. The mean insertion (392.9 ps
  at SS by `make figures` against about 300 ps) and the SRAM clock lead (56 to 103 ps against 40
  to 60 ps) are construction aims of the tree, which `make figures` reports and does not judge,
  because what each protects is shown to hold. Every SRAM pin keeps positive slack in both
  steppings with the lead chains derated 5% either way (`make margins`), the 30 ps of setup
  uncertainty covers the supply-induced jitter of the as-built tree (`make clock-budget`, the
  plan's Clock uncertainty), and the integration notes give the mean register arrival that the
  port budgets count from, with the rule for aligning it at the top (`make top-timing`). Both
  figures stay among the known weaknesses with what limits them and the attempts made.
- The first stepping does not repeat exactly: r24's clock repair mirrored two SRAM chain buffers
  the other way round from r23's, and every later stage differs (600,780 um of wire against
  601,709 um, setup +10.1 ps and hold +10.0 ps at the routed repair). The second stepping was therefore built from a first stepping other than r19's. Its
  router stopped on a pin without access point (DRT-1231) on a kept scan-enable net, as in a build
  of release 1.0 on another machine, and the ECO's retry routed that net again. That round ended with 163 router markers, which
  the second round's route, in a session of its own, cleared (known weaknesses).
- The bench checks the interface note's reset windows on every edge and sweeps a table access
  against `job_valid` through the same cycle. No check fails on the frozen RTL.
- Every figure on a path into or out of an SRAM, the load window's power and the IR drop are
  estimates, because the kit's SRAM macros have one abstract typical view for every corner and no
  drawn layout. With the SRAM models scaled to the corner as the kit's own cells scale, read data
  of eight SRAMs misses setup at SS by up to 63.6 ps (known weaknesses).
- `signoff run --only drc --seed N` for N from 1 to 10 on r24's first stepping found nothing
  beyond the stock classes in any run, and the ten runs covered 233 of the die's 442 windows
  together (89 each). The second stepping's seed runs were not made, because its GDS was built
  only at the end of the session. The `signoff` runs themselves check 89 windows each.

The figures of release 1.0 (runs r19 and r20, reproduced by r23) stay in `runs/signoff.csv`, which
`--release` compares against within 2%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, every run passes, RTL and both netlists | 9 runs | 9 of 9 pass; gate-level simulation 18 of 18 | r19 |
| Line and branch coverage | 90% | 99.7% lines, 98.8% branches | r19 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | r19 |
| `scalar_fields_per_kcycle` | at least 950 | 955 | r19 |
| `string_bytes_per_kcycle` | at least 30,400 | 30,853 | r19 |
| `packed_bytes_per_kcycle` | at least 30,400 | 31,348 | r19 |
| Equivalence, netlist against synthesis and against RTL | proved | pass, with scan held off; against the RTL not a full proof: 8 of 40,337 compare points (`frames.context_tag` bits) rest on 20,000 random cycles, and 11 `m_axi_awaddr` bits are unknown in the RTL's random cycles, so they were not compared there | r19; notes as in r23 |
| Crossings, structure, constraints, exceptions | listed | pass | r19 |
| Cells | ceiling 100,000 | 65,001 synthesized (and 16 macros), 82,405 placed | r19 |
| Die area (outline at RTL freeze) | 42,000 to 43,400 um2 | 42,961 um2 | r19 |
| Setup at SS, 30 ps uncertainty, both modes (SRAM paths are estimates) | 0 ps | +10.0 ps | r19 |
| Hold at SS and FF, 5 ps uncertainty, both modes (SRAM paths are estimates) | 0 ps | +10.1 ps at FF, +35.1 ps at SS | r19 |
| Data transition | 100 ps | pass, worst 90.4 ps at SS | r19 |
| Clock transition | 60 ps | 45.4 ps (`signoff`); registers 48.2 ps at SS and 45.4 ps at FF | r19, `make figures` |
| Port register skew | 50 ps | 39.8 ps | r19 |
| Clock insertion, core_clk mean at SS (a construction aim of about 300 ps) | reported | 365.8 ps (`signoff`), 392.9 ps (`make figures`); skew 73.6 ps (`signoff`) | r19, `make figures` |
| SLVT share of cells | at most 35% | 6.66% | r19, `make figures` |
| Hold buffers against cell area | under 10% | 2.41% (3,781 buffers) | r19, `make figures` |
| Idle power against full load | at most 15% | 8.3% (2.33 mW against 28.2 mW, extracted TT SPEF) | r19, `make idle-power` |
| Static IR drop per rail, from the chip's M8 crossings (an estimate, SRAM powers from the specification) | 3% (2% designed) | VDD 1.60%, VSS 1.82% | r19 |
| Router violations, DRC, LVS | none | none; DRC none beyond the stock classes; LVS pass | r19 |
| SRAM clock lead over the registers that drive them (a construction aim of 40 to 60 ps) | reported | 56 to 103 ps, 3 of 16 within the aim | r19, `make figures` |
| SRAM pin slack, lead chains 5% slow or fast (estimates, SRAM models) | positive | read setup +19.6 ps, input hold at FF +31.8 ps at worst | r23, `make margins` |
| Supply-induced jitter on the clock tree at SS | at most 20 ps of the 30 ps setup uncertainty | 14.1 ps on register paths, 16.8 ps on SRAM paths | r23, `make clock-budget` |
| Port paths of a top aligned to the mean register arrival, SS and FF views | positive | every port meets | r23, `make top-timing` |
| Scan shift through every chain | 9 chains | pass, 8 x 1,552 or 1,553 on core_clk and 118 on cfg_clk | r19, `make scan-shift` |
| No control output unknown after reset (Icarus, four-state) | 11 outputs known | 11 of 11 known for 200 cycles | r19, `make four-state` |
| Power in the load window, TT (an estimate: 87.6 mW of it is the SRAMs', from their model and the specification) | | 115.8 mW | r19 |

Second stepping (`signoff/cygnus_ser_eco.toml`), run r20.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frozen clock tree, ports, pins, pin order, outline and logic | unchanged | pass | r20 |
| Equivalence against the base's synthesis | proved | pass | r20 |
| Instances added and moved | at most 2% and 5% | 0.039% and 0% (32 added, 64 Vt swaps) | r20, `make eco-changes` |
| Setup at SS, 30 ps uncertainty (SRAM paths are estimates) | 0 ps | +8.3 ps | r20 |
| Hold at SS and FF, 10 ps uncertainty (SRAM paths are estimates) | 0 ps | +3.8 ps at FF, at a register's scan input | r20 |
| Data transition | 75 ps | pass, no pin over at any corner | r20 |
| Router violations, DRC, LVS | none | none; LVS pass | r20 |
| Static IR drop per rail (an estimate, as above) | 3% | pass | r20 |
| Power in the load window, TT (an estimate, as above) | | 115.8 mW | r20 |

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

Before each round's route, the router's pin access runs on the legalized database in a session of
its own (about 4 minutes). A new or resized cell within two sites of a pin left without an access
point is padded and legalized again, and that pin's net is routed afresh. The router can still
stop on a pin of a net whose wire was kept (DRT-1231), which the separate pin access does not
show: its messages are teed into a string that is complete when it returns, and the net of every
pin it names loses its wire and is routed again, up to three attempts (`make eco-route-test` shows
both on a small block). In run r24 the first round stopped so on the scan enable pin of
`fetch.stream_bank[2].data[86]`, and the retry routed that net again in a second attempt in the same session.

## Project checks

Each of the project's own checks fails on a missing input, a report it cannot read, a crash or a
time-out, and each was seen to fail on a bad input:

| Check | Seen to fail on |
|---|---|
| `make scan-shift` (`checks/scan_shift.sh`, `--self-test`) | copies of the netlist with one scan input moved to another net, and with one stage's scan enable tied low |
| `make figures` (`checks/layout_figures.tcl`) | a database without a clock tree, a missing database, one SPEF without the other, a hold-buffer pattern that matches other cells, and copies of r23's database with every other cell in SLVT (53.3%) and 17,327 buffers named as hold buffers (17.7%), with a register-tree driver weakened (264 ps at SS, 123 ps at FF) and with an SRAM chain buffer weakened (147 ps at SS, 63 ps at FF) |
| `make idle-power` (`checks/idle_power.sh`) | a missing SPEF, a SPEF of another design, a SPEF cut short, a SPEF older than the database, a bench run without its FIGURE lines, and swapped windows (ratio 2,916%) |
| `make four-state` (`checks/four_state.sh`) | the RTL before commit 8dabe8b, whose `m_axi_wlast` was unknown after reset |
| `make eco-changes` (`checks/eco_changes.tcl`) | limits of 0%, a missing database and a file that is no database |
| `make ci-flow` (`checks/floorplan_check.tcl`) | the databases of run r15 (core equal to the die, bottom row removed) |
| `make views` (`flow/scripts/views_check.py`) | a pin order file with one pin deleted, an FF Liberty replaced by the SS one, a missing LEF and an unparsed pin line |
| `make margins` (`checks/sram_margins.tcl`, `.py`) | a missing database, an SDC with a false path into an SRAM, a chain derate that does not act, an SRAM derate that moves the read delay by the wrong share, and a summary with a missing report, a failed line or a negative slack |
| `make clock-budget` (`checks/clock_budget/`) | buffer rates simulated for a smaller step than the computed supply step, and an RVT rate of 20% |
| `make top-timing` (`checks/top/top_timing.sh`) | a budget 100 ps too large, a missing Liberty view, the second stepping's views under the first stepping's name and constraints without the register port's budgets |
| `make eco-route-test` (`tests/eco_route/route_retry.tcl`) | the route retry allowed one attempt, and a cell whose input is covered by obstructions (listed without an access point) |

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
- The second stepping's route retry runs in the session whose route failed. In run r24 the first
  round's router stopped on a pin of a kept scan enable net (DRT-1231) 8 minutes into its first
  pass, after it had rewritten part of the die, and the second attempt then ended with 163
  markers that its last nine passes did not reduce (85 metal spacing, 46 shorts, 37 of them on
  M6). The second round's route, in a session of its own, cleared them in four passes. The pin
  access check before the route had found an access point for that pin, and no new cell stood
  near it (the nearest changed cell, a Vt swap, 16.2 um away). A retry should start a session of
  its own from the round's input, with the named nets' wires removed, which is the next change to
  the ECO's scripts.
- The second stepping does not yet build clean from every first stepping that passes sign-off.
  From r24's it leaves five pins over 75 ps on the nets of the input ports `job_data[33]` and
  `job_data[25]` (up to 98.4 ps at the hold buffers behind them). `repair_design` left them, and
  the ECO's load splitting skips a net that a port drives, so such a net needs a buffer at its
  port, which the ECO does not insert yet.
- The SRAM clock lead, a construction aim of the tree, is 56 to 103 ps (3 of 16 SRAMs within the
  aim of 40 to 60 ps) after the routed repair's Vt trim. The taps are chosen at the clock tree, and
  the registers' arrivals grow more than the taps' through repair and routing, and the chains'
  BUFx12f have no slower Vt left. Attempts: taps from a fitted estimate at the clock tree (r15),
  taps rebuilt in a loop (r16, did not converge), a Vt trim of the chains on the routed database
  (r18), and taps chosen again after global route (r19, which crashed the router's incremental
  update or left the parasitics inconsistent, EST-0104). What the lead protects holds: every SRAM
  pin keeps positive slack with the chains derated 5% either way (`make margins`).
- The mean `core_clk` insertion at SS, the tree's other construction aim, is 392.9 ps by
  `make figures` (365.8 ps by `signoff`) against about 300 ps. Run r20 traced it: the root stands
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
- Four mutants of the control draw cannot be seen at any port. Without the walker's early frame pop
  a close takes one more cycle, which only the shifter's close assertion sees, and mutant runs
  strip assertions. The walker's simple-field test only adds loads of field registers that every
  later reader reloads first. `fetch.busy` and the job unit's completion gate enable only change
  when clocks run, which costs power only.
- The crossing race test at the ports (`resets`) passes on the RTL before the crossing change too:
  a repeated table write carries the same data, so no port shows it. The register read under a
  queued job is the test that fails on the old RTL.
- The bench checks the core outputs at every edge from the third after `core_rst_n` falls to the
  fourth after it rises, and `reg_ack` likewise for `cfg_rst_n`. An acknowledge for a table access
  requested in core reset can only show in the long resets, because the crossing outlasts a
  16-cycle one. A table access and `job_valid` are swept from four core cycles before to four after
  the first edge at which the access holds `job_ready` low, and from that edge the access goes
  first, as the interface note requires.
- Inside, the core accepts a job offered in the cycle in which the register request reaches it
  (`regs.request_sync` high, `table_pending` still low, cycle 645,675 of the resets run), and the
  access then waits for the job. The interface note's "Requests that meet" gives the access the
  first turn in the same cycle. No port can tell this from a crossing one cycle deeper, so the
  bench passes it, and the frozen RTL is not changed. Either the note or the RTL must change, as a
  functional change of its own.
- The five-cycle close bound is not held when a submessage's last present field is a repeated field
  of count zero, which the host does not write (interface note, Object memory). The assertion in
  the shifter exempts exactly those closes.
- The Liberty views keep the specified BUFx2 driver on the data inputs, so they understate hold at
  the inputs by a median of 12.5 ps at SS (at most 38.7 ps, r19). The three SPEF views are one extraction, because the kit's
  extraction rules hold one model.
- The first stepping's flow does not repeat exactly at its pinned thread counts. In run r24 the
  clock repair stage placed two chain buffers of `ring.ring2.macro` mirrored the other way round
  from run r23, with logs and tap report otherwise equal, and every later stage differs (wire
  length 600,780 um against 601,709 um). Two repeats of that stage on r24's own input gave r23's
  database. So r19, r22 and r23 share one outcome, and r24 the other, which is the wire length of
  the release 1.0 checkout built on another machine. Every figure of r24 lies within the 2% that
  `signoff --release` allows, but the databases are not the same.
- The kit's SRAM models are one typical view, so every figure on a path into or out of an SRAM,
  the load window's power and the IR drop are estimates. With the SRAMs' delays and checks scaled
  to the corner as the kit's own cells scale (`make margins`), read data misses setup at SS from
  `frames.high_ram.macro` into `shifter.close_length[15]` (-30.3 ps) and from seven descriptor
  banks into `walker.d_bad` (-19.8 to -63.6 ps), in both steppings. This is a risk of the model,
  and a real SRAM view must be timed before those paths are taken as met.
- The Liberty views carry no derate, because `write_timing_model` sets the constraints' derates
  aside, and each output has only its late clock-to-output arc, which the timer takes for hold as
  well. A top timed on the views sees up to 37 ps more setup slack and up to 58 ps more hold
  slack at the ports than the routed block gives (integration notes, Top-level timing).
- `make top-timing` holds the mean register arrivals and view insertions of run r23 and fails on
  views of another database, such as r24's (their insertion differs by up to 1.4 ps). The means
  must be measured again on the release databases before the check passes on them.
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
through global placement with its checks and the floorplan check, `signoff run --early` on the
placed database, and the second stepping's route retry test. It takes about 20 minutes.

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
| `make figures` | SLVT share, hold-buffer area and clock transition, judged; utilization, clock insertion, skew, each SRAM's clock lead and the ECO's sizes, reported; reads the SPEF that `make signoff` extracts |
| `make idle-power` | Idle against full-load standard-cell power from the workload run's two windows (Verilator, OpenSTA); reads the SPEF that `make signoff` extracts |
| `make sources` | Writes the IR feed points from the final M7 straps and fails if they changed |
| `make eco` | The second stepping: Vt swaps on a copy of the routed database with the second stepping's constraints, three rounds of buffering and incremental route where misses are left, fill and GDS |
| `make eco-changes` | Added and moved instances of the second stepping against the base (at most 2% and 5%) |
| `make eco-signoff` | `signoff run signoff/cygnus_ser_eco.toml` and the change count |
| `make views` | Hand-off views of both steppings in `build/views/` (database, GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDCs, pin order). It builds a missing final database first |
| `make margins` | Each SRAM's lead and setup and hold slack in both steppings, as signed off, with the lead chains derated 5% either way, and with the SRAM models scaled to the corner (`build/margins/summary.txt`) |
| `make clock-budget` | Supply-induced jitter on every clock path of both steppings at SS against the setup uncertainty's share (the plan, Clock uncertainty) |
| `make top-timing` | A small top on both steppings' SS and FF Liberty views, with the fabric clocked by the integration notes' alignment rule; every port must meet |
| `make eco-route-test` | The second stepping's pin access check and route retry on a small routed block (in `make ci`) |
| `make signoff` | Builds the first stepping to GDS, checks the feed points (`make sources`) and runs `signoff` on it alone (about 17 GB at its peak, which does not fit beside an incremental route), then runs two branches side by side (`make -k -j2 base-checks eco-signoff`): `base-checks` runs the project's own checks on the first stepping, and `eco-signoff` builds the second stepping from the routed database (three incremental routes of about 40 minutes and 30 GB each) and runs `signoff` and the change count on it. Every check runs, and the target fails if any failed. `SIGNOFF_ARGS=--record` records the figures |

`build/` holds every result and is not committed. Each stage reruns only when the content of its
inputs changes. The documents are in `doc/`: the plan, the interface note, the design review and
the integration notes. Run records are in `runs/`.
