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

This README is release 1.1 in preparation, and release 1.1 is not complete. Its release run, in
which one clean checkout beside the locked limits builds and signs off both steppings with
`make signoff SIGNOFF_ARGS=--release`, has not been made on the current scripts, so the design is
**not yet signed off** as release 1.1. `signoff/pending` is empty.

The figures below come from two runs on this machine. The first stepping is that of the release
run r24 (built from a clean checkout on commit 69151fe, whose first-stepping flow release 1.1
keeps), which gave SIGNOFF PASS under `signoff --release` (29 checks pass, `lock` and `record`
among them). The second stepping is run r25 (commit 89519e9), built from r24's first stepping with
the ECO's current scripts in the project checkout, which gave SIGNOFF PASS with `signoff run`
(30 checks pass, `record` among them, so its figures lie within 2% of release 1.0's). The project's
checks below ran on these two databases on commit 24681eb and later. The figures of release 1.0
(runs r19 and r20, reproduced by r23) stay in `runs/signoff.csv`, which `--release` compares
against.

Release 1.1 settles what that status rests on:

- The second stepping builds clean from r24's first stepping. In r24 five pins on the nets of the
  input ports `job_data[33]` and `job_data[25]` stayed over 75 ps, because `repair_design` models
  the wire to a port's load by its Steiner tree (3.2 fF) while the router had taken it round the
  crowded pins of the west edge (11.3 fF), and the load splitting needs a driver pin. A port net
  over the limit now gets a buffer next to its port. The ECO's report of the pins over the limit
  had also named only the worst pin, because `sta::with_output_to_variable` runs only its first
  argument. Each route attempt now runs in a session of its own from the round's database, and in
  r25 the second attempt after DRT-1231 routed clean where r24's retry left 163 markers
  (`runs/r25_eco_ports.rst`).
- The first stepping has more than one outcome, and the two that were built are both signed off
  (r19 and r23 in release 1.0, r24 in release 1.1). Its clock repair stage ends with `optimize_mirroring`, which breaks a tie of equal
  wire length between two chain buffers of `ring.ring2.macro` in the order of a hash table keyed by
  net pointers, and the stage's new nets land at other addresses in every session
  (`runs/r26_clock_repair.rst`). The first stepping tapes out from its base database and no
  changed flow would rebuild r19's, so the flow stays as it is. The integration notes give both
  outcomes' figures and what the top receives.
- `make top-timing` measures the mean register arrival and the insertion on the database whose
  views it times, and holds the top's slack, with the view corrections of the integration notes,
  to the routed block's own slack under the same budgets. Without the corrections the views give
  up to 36.0 ps more setup slack and 56.5 ps more hold slack at SS than the block.
- The interface note's "Requests that meet" states what the ports show: the access goes first from
  the edge at which `job_ready` falls for it, and either order is allowed before it.
- The block's clock requirements are the ones that `signoff` judges. The mean insertion (391.9 ps
  at SS by `make figures` against about 300 ps) and the SRAM clock lead (54 to 103 ps against 40
  to 60 ps) are construction aims of the tree, which `make figures` reports and does not judge,
  because what each protects is shown to hold: every SRAM pin keeps positive slack with the lead
  chains derated 5% either way (`make margins`), the 30 ps of setup uncertainty covers the
  supply-induced jitter of the as-built tree (`make clock-budget`, the plan's Clock uncertainty),
  and the integration notes give the mean register arrival that the port budgets count from, with
  the rule for aligning it at the top. Both figures stay among the known weaknesses.
- Every figure on a path into or out of an SRAM, the load window's power and the IR drop are
  estimates, because the kit's SRAM macros have one abstract typical view for every corner and no
  drawn layout. With the SRAM models scaled to the corner as the kit's own cells scale, read data
  of eight SRAMs misses setup at SS by up to 58.4 ps (known weaknesses).
- `signoff run --only drc --seed N` for N from 1 to 10 found nothing beyond the stock classes on
  r24's first stepping (233 of the die's 442 windows covered together) and nothing beyond them on run r25's second stepping either (234 windows together). The `signoff`
  runs themselves check 89 windows each.
- Run r27 repeats the clock repair stage on r24's tree database until it gives r23's outcome (on
  the fourth try, a database equal to r24's apart from the two chain buffers) and builds the first
  and the second stepping from it with the current scripts. Its first stepping's route came out
  with 601,709 um of wire, r23's figure to the micron. Its second stepping ran two of its three rounds
  as r20's did (33 and 4 pins over 75 ps, 26 and 4 cells, no port net, no DRT-1231) and was cut by
  the end of the session, so the second stepping is signed off with the current ECO scripts from
  r24's outcome only (`runs/r27_r23_outcome.rst`).

First stepping (`signoff/cygnus_ser.toml`), release run r24.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, every run passes, RTL and both netlists | 9 runs | 9 of 9 pass; gate-level simulation 18 of 18 | r24 |
| Line and branch coverage | 90% | 99.7% lines, 98.8% branches | r24 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | r24 |
| `scalar_fields_per_kcycle` | at least 950 | 955 | r24 |
| `string_bytes_per_kcycle` | at least 30,400 | 30,853 | r24 |
| `packed_bytes_per_kcycle` | at least 30,400 | 31,348 | r24 |
| Equivalence, netlist against synthesis and against RTL | proved | pass, with scan held off; against the RTL not a full proof: 8 of 40,337 compare points (`frames.context_tag` bits) rest on 20,000 random cycles, and 11 `m_axi_awaddr` bits are unknown in the RTL's random cycles, so they were not compared there | r24 |
| Crossings, structure, constraints, exceptions | listed | pass | r24 |
| Cells | ceiling 100,000 | 65,001 synthesized (and 16 macros), 82,410 placed | r24 |
| Die area (outline at RTL freeze) | 42,000 to 43,400 um2 | 42,961 um2 | r24 |
| Setup at SS, 30 ps uncertainty, both modes (SRAM paths are estimates) | 0 ps | +10.1 ps | r24 |
| Hold at SS and FF, 5 ps uncertainty, both modes (SRAM paths are estimates) | 0 ps | +10.0 ps at FF, +34.5 ps at SS | r24 |
| Data transition | 100 ps | pass, worst 98.4 ps at SS (`hold28297/A`, r19: 90.4 ps) | r24 |
| Clock transition | 60 ps | 44.2 ps (`signoff`); registers 47.1 ps at SS and 44.2 ps at FF | r24, `make figures` |
| Port register skew | 50 ps | 40.2 ps | r24 |
| Clock insertion, core_clk mean at SS (a construction aim of about 300 ps) | reported | 364.9 ps (`signoff`), 391.9 ps (`make figures`); skew 74.0 ps (`signoff`) | r24, `make figures` |
| SLVT share of cells | at most 35% | 6.64% | r24, `make figures` |
| Hold buffers against cell area | under 10% | 2.41% (3,787 buffers) | r24, `make figures` |
| Idle power against full load | at most 15% | 8.3% (2.33 mW against 28.2 mW, extracted TT SPEF) | r24, `make idle-power` |
| Static IR drop per rail, from the chip's M8 crossings (an estimate, SRAM powers from the specification) | 3% (2% designed) | VDD 1.60%, VSS 1.82% | r24 |
| Router violations, DRC, LVS | none | none; DRC none beyond the stock classes; LVS pass | r24 |
| SRAM clock lead over the registers that drive them (a construction aim of 40 to 60 ps) | reported | 54 to 103 ps, 3 of 16 within the aim | r24, `make figures` |
| SRAM pin slack, lead chains 5% slow or fast (estimates, SRAM models) | positive | read setup +22.9 ps (first stepping) and +23.2 ps (second), input hold at FF +32.2 and +27.2 ps at worst | r24 and r25, `make margins` |
| Supply-induced jitter on the clock tree at SS | at most 20 ps of the 30 ps setup uncertainty | 14.1 ps on register paths, 16.9 ps on SRAM paths, in both steppings | r24 and r25, `make clock-budget` |
| Port paths of a top aligned to the mean register arrival, SS and FF views, with the view corrections | positive, and no more than 1 ps above the routed block | every group meets, 3.0 to 9.9 ps below the routed block | r24 and r25, `make top-timing` |
| Scan shift through every chain | 9 chains | pass, 8 x 1,552 or 1,553 on core_clk and 118 on cfg_clk | r24, `make scan-shift` |
| No control output unknown after reset (Icarus, four-state) | 11 outputs known | 11 of 11 known for 200 cycles | r24, `make four-state` |
| Power in the load window, TT (an estimate: 87.6 mW of it is the SRAMs', from their model and the specification) | | 115.8 mW | r24 |

Second stepping (`signoff/cygnus_ser_eco.toml`), run r25, built from r24's first stepping.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frozen clock tree, ports, pins, pin order, outline and logic | unchanged | pass | r25 |
| Equivalence against the base's synthesis | proved | pass | r25 |
| Instances added and moved | at most 2% and 5% | 0.049% and 0% (40 added, 3 of them at ports, 70 Vt swaps) | r25, `make eco-changes` |
| Setup at SS, 30 ps uncertainty (SRAM paths are estimates) | 0 ps | +9.5 ps | r25 |
| Hold at SS and FF, 10 ps uncertainty (SRAM paths are estimates) | 0 ps | +4.4 ps at FF, at a register's scan input | r25 |
| Data transition | 75 ps | pass, worst 74.9 ps at SS (`place18492/A`) | r25 |
| Router violations, DRC, LVS | none | none; LVS pass | r25 |
| Static IR drop per rail (an estimate, as above) | 3% | pass | r25 |
| Power in the load window, TT (an estimate, as above) | | 115.8 mW | r25 |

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
the coupling of the nets beside it: in run r25 they added 28, 10 and 2 cells for 31, 11 and 2 pins
over 75 ps, and each incremental route ended with no marker. Within a round, changed and new nets
are estimated from placement under the extraction. A load that stays over the limit behind a
driver within it gets a buffer halfway along its wire (`runs/r20_eco.rst`), and a net of a port
that stays over it gets a buffer next to its port, because `repair_design` judges a port's wire
by its Steiner tree and cannot size a port (`runs/r25_eco_ports.rst`). Each round's detailed route
takes about 40 minutes and 30 to 32 GB, so only the first stepping's small checks run beside it
(`make signoff`).

Before each round's route, the router's pin access runs on the legalized database in a session of
its own (about 4 minutes). A new or resized cell within two sites of a pin left without an access
point is padded and legalized again, and that pin's net is routed afresh. The router can still
stop on a pin of a net whose wire was kept (DRT-1231), which the separate pin access does not
show. Each attempt of the route therefore runs in a session of its own (`eco/detail_route.tcl`)
from a database that the round writes after its global route. The pins that a failed attempt
names are read from the router's messages, and the next attempt starts again from that database
with their nets' wires removed, up to three attempts (`make eco-route-test` shows it on a small
block). In runs r24 and r25 the first round stopped so on the scan enable pin of
`fetch.stream_bank[2].data[86]`. In r25 the second attempt routed clean, where r24's retry in the
failed session had kept the aborted pass's wires and left 163 markers.

## Project checks

Each of the project's own checks fails on a missing input, a report it cannot read, a crash or a
time-out, and each was seen to fail on a bad input. `make top-timing` held run r23's means and
insertions up to release 1.1 and now measures them. We read the other checks' sources for figures
of one run and found none: each takes its figures from the database and reports it reads, and the
constants in `checks/sram_margins.py` are the kit's Liberty table points.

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
| `make top-timing` (`checks/top/top_timing.sh`) | a budget 100 ps too large (-53.1 ps), the second stepping's SS view in the first stepping's folder (insertion off by 0.15 ps), the views without their corrections (every group optimistic), and earlier a missing Liberty view and constraints without the register port's budgets |
| `make eco-route-test` (`tests/eco_route/route_retry.tcl`) | the route retry allowed one attempt, a cell whose input is covered by obstructions (listed without an access point), a retry that goes on from the failed session's state, port nets left unbuffered, and the earlier capture of the over-limit report |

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
- A route attempt of the second stepping that stops on DRT-1231 costs the time up to the stop
  (6.5 minutes in r25) and then a whole new route of the round, about 30 minutes, because each
  attempt starts again from the round's database. In runs r24 and r25 the router lost the access
  point of the same kept scan-enable pin in its first pass, although pin access run on its own
  finds one, and the pin access check before the route cannot foresee it.
- Up to run r24 the ECO read the pins over the limit with the report's options dropped
  (`sta::with_output_to_variable` runs only its first argument), so the load splitting looked at
  the worst pin of each round only. The second steppings of r20 and r23 were signed off as built,
  and r25 is the first built with the fixed report.
- The second stepping has been signed off with the current ECO scripts from one outcome of the
  first stepping, r24's (run r25). From r23's outcome it was signed off with release 1.0's ECO
  scripts (runs r20 and r23), and run r27, which builds it from that outcome with the current
  scripts, was cut by the end of the session in its second round.
- The SRAM clock lead, a construction aim of the tree, is 54 to 103 ps in r24 (3 of 16 SRAMs within
  the aim of 40 to 60 ps) after the routed repair's Vt trim. The taps are chosen at the clock tree, and
  the registers' arrivals grow more than the taps' through repair and routing, and the chains'
  BUFx12f have no slower Vt left. Attempts: taps from a fitted estimate at the clock tree (r15),
  taps rebuilt in a loop (r16, did not converge), a Vt trim of the chains on the routed database
  (r18), and taps chosen again after global route (r19, which crashed the router's incremental
  update or left the parasitics inconsistent, EST-0104). What the lead protects holds: every SRAM
  pin keeps positive slack with the chains derated 5% either way (`make margins`).
- The mean `core_clk` insertion at SS, the tree's other construction aim, is 391.9 ps by
  `make figures` (364.9 ps by `signoff`) in r24 against about 300 ps (r19: 392.9 and 365.8 ps). Run r20 traced it: the root stands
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
  access then waits for the job. No port can tell this from a crossing one cycle deeper. The
  interface note's "Requests that meet" therefore states the order as the ports show it, from the
  edge at which `job_ready` falls for the access, and the frozen RTL is unchanged.
- The five-cycle close bound is not held when a submessage's last present field is a repeated field
  of count zero, which the host does not write (interface note, Object memory). The assertion in
  the shifter exempts exactly those closes.
- The Liberty views keep the specified BUFx2 driver on the data inputs, so they understate hold at
  the inputs by a median of 12.5 ps at SS (at most 38.7 ps, r19). The three SPEF views are one extraction, because the kit's
  extraction rules hold one model.
- The first stepping's flow does not repeat exactly. The clock repair stage's `optimize_mirroring`
  breaks ties of equal wire length in the order of a hash table keyed by net pointers, and the
  stage's new nets land at other addresses in every session, at one thread as at four (run r26).
  Ten runs of the stage on r24's input gave four databases: r23's and r24's, which differ in the
  orientation of two chain buffers of `ring.ring2.macro`, and two more with a flop mirrored as
  well. The stage was kept, because the first stepping tapes out from its base database and no
  change rebuilds r19's. Whether the detailed placement's `optimize_mirroring` and later stages
  have ties of their own was not checked.
- The kit's SRAM models are one typical view, so every figure on a path into or out of an SRAM,
  the load window's power and the IR drop are estimates. With the SRAMs' delays and checks scaled
  to the corner as the kit's own cells scale (`make margins`), read data misses setup at SS from
  `frames.high_ram.macro` (-28.0 ps) and from seven descriptor banks (-16.1 to -58.4 ps), in
  both steppings (r24 and r25; r23: down to -63.6 ps). This is a risk of the model,
  and a real SRAM view must be timed before those paths are taken as met.
- The Liberty views carry no derate, because `write_timing_model` sets the constraints' derates
  aside, and each output has only its late clock-to-output arc, which the timer takes for hold as
  well. Without correction a top sees up to 36.0 ps more setup slack and 56.5 ps more hold slack at
  the ports than the routed block. The integration notes give the correction per port group that
  a top must apply, and `make top-timing` holds the corrected top to the block, but the
  corrections are fixed figures from two databases (runs r24 and r25) with 3 ps added, and a
  database with more optimism fails the check until they are set again. The views themselves are
  not corrected.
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
| `make top-timing` | Each stepping's routed block timed flat, then a small top on its SS and FF Liberty views with the view corrections, both with the fabric clocked at the mean register arrival measured on that database; every group must meet, and the top may not see more than 1 ps more slack than the block |
| `make eco-route-test` | The second stepping's pin access check, port buffers and route retry on a small routed block (in `make ci`) |
| `make signoff` | Builds the first stepping to GDS, checks the feed points (`make sources`) and runs `signoff` on it alone (about 17 GB at its peak, which does not fit beside an incremental route), then runs two branches side by side (`make -k -j2 base-checks eco-signoff`): `base-checks` runs the project's own checks on the first stepping, and `eco-signoff` builds the second stepping from the routed database (three incremental routes of about 40 minutes and 30 GB each) and runs `signoff` and the change count on it. Every check runs, and the target fails if any failed. `SIGNOFF_ARGS=--record` records the figures |

`build/` holds every result and is not committed. Each stage reruns only when the content of its
inputs changes. The documents are in `doc/`: the plan, the interface note, the design review and
the integration notes. Run records are in `runs/`.
