Run r37: the second stepping's load split and the release run of RTL cab746f
=============================================================================

Run r37 ends the second stepping of the frozen RTL cab746f on run r35's
first stepping and signs the three levels off in one release run. It works
in the clone of runs r34 and r35 with its build folder, into which the
compact of run r36 was linked. It ran the flow of commit a05b8bf for the
first load split (``make eco``), of commit ff4a660 for the release run
(``make signoff SIGNOFF_ARGS=--release``), and of commit 3c9d44b for the
second load split and the second stepping's own release sign-off
(``make eco-signoff SIGNOFF_ARGS=--release``, then ``make -k views
top-timing margins clock-budget``).

Second stepping, rounds to record
---------------------------------

Run r35 gives the second stepping's rounds 1 and 2. Round 3 found 22 pins
over 75 ps, hold +1.6 ps and setup +7.8 ps; ``repair_design`` inserted 4
buffers on 6 nets, the round split two loads halfway along their wires, and
its route stopped once on DRT-1231 at ``fetch.queue_kind[2][0]$_DFFE_PP_/SE``
and routed clean on its second attempt. The route clean-up stage found no
marker and copied the database through, and fill and GDS were built (flow of
commit 8afd37e).

``make eco-signoff SIGNOFF_ARGS=--record`` then failed data transition only:
11 pins over 75 ps at SS (``clone26497/A`` 79.8 ps at worst), 8 at TT and 9
at FF; every other check and the change count passed, with setup +8.2 ps at
SS and hold +2.9 ps at FF. Its figures were recorded.

Cause
-----

Read from the cleaned database with that run's SPEF: 8 of the 11 pins are
loads of ``net24759``, which the BUFx10 ``place24764`` at (54.4, 55.5) um
drives. Of its 18 loads, 15 lie at x = 23.7 to 32.6 um, 22 to 31 um to its
west, and they read 63.2 to 79.8 ps, while the driver's own output reads
37.1 ps. These 8 pins were already on round 3's starting list of 22, and
round 3 split none of them. The round takes its list of loads to split after
``repair_design``, which estimates every net that it touched again from
placement; on the estimate the net was under the limit. The other three
pins are single loads behind hold buffers on ``job_data[127]``:
``port_buffer_job_data_127_/A`` (75.2 ps, 12.1 um behind a BUFx2) and
``job.descriptor[127]$_DFF_P_/D`` (75.2 ps, 14.3 um behind a BUFx2).

By the same extraction 297 pins read over 72 ps and 885 over 70 ps, so the
rounds leave many pins just under the limit.

Fix
---

The second stepping's last stage is now a load split by extraction
(``eco/load_split.tcl``, commit a05b8bf; the plan, Repair margins), after the
route clean-up. Its first build stopped in the detailed route: the
incremental global route was started after the new buffers were inserted,
so their nets had no guides. It now starts before the first edit.

On the cleaned database the first build of the stage (commit a05b8bf) found
the 11 pins on 3 nets and added three BUFx4f buffers in series: 15 loads of ``net24759`` (all of its loads at 65 ps or
more) to a buffer at (28.4, 58.0) um, and each of the two single loads to a
buffer halfway along its wire. Legalization moved no other cell, the
router's pin access found no pin without an access point, and the 6 nets
were routed again. The first attempt stopped on DRT-1231 at
``fetch.queue_kind[2][0]$_DFFE_PP_/SE``, and the second, with that net
routed afresh too, ended with no violation in its seventh iteration. The stage's
marker check found no marker. By the flow's extraction of the output, no
pin is over 75 ps (272 over 72 ps). The stage took about 55 minutes, most of
it in the two route attempts.

View corrections
----------------

``make top-timing`` was run without the second stepping among the corrected
steppings on views of its database before the load split (the split then
changed one input's hold buffer chain, ``job_data[127]``). Every group's
difference between the views and the routed block was within 0.2 ps of run
r35's first stepping. The job inputs' setup at FF read 22.1 ps against
21.9 ps, so its correction rose from 25 to 26 ps (commit 14dac47; the
integration notes, View corrections).

Records
-------

``runs/signoff.csv`` takes the compact's figures from its ``--record`` run on
r36's layout (SIGNOFF PASS) and the second stepping's from its ``--record``
run before the load split (commit b25903c). The split adds three cells and
reroutes seven nets, and the release run compares each figure within 2%.

The compact's final database was built again in this clone, because the
finish stage's script had changed in a comment since r36; its GDS stamp
matched, so the database's content was unchanged.

Release run
-----------

The release run took 210 minutes and ended with exit status 2.

- First stepping ``cygnus_ser``: SIGNOFF PASS under ``--release``, 29
  checks pass and 5 are not applicable. Setup +7.8 ps at SS, hold +4.0 ps
  at FF and +30.4 ps at SS, data transition 97.9 ps, clock transition
  41.0 ps at TT, port register skew 46.6 ps, IR drop 0.91% (VDD) and 1.10%
  (VSS), 84,672 cells placed, 117.2 mW. Its project checks pass: four-state,
  scan shift, ``make figures`` (SLVT 6.80%, hold buffers 2.76% of the cell
  area) and idle power (9.4% of the full load).
- Compact ``cygnus_ser_compact``: SIGNOFF PASS under ``--release``, 29 pass
  and 5 not applicable. Setup +11.2 ps at SS, hold +1.9 ps at FF and +29.3
  ps at SS, data transition 74.2 ps, clock transition 29.5 ps, port register
  skew 39.4 ps, IR drop 1.10% and 1.44%, 90,793 cells, 12,165 um2 of cells
  (65.6%), 116.8 mW, 589,710 um of wire. Its project checks pass (SLVT
  6.24%, hold buffers 3.18%, idle 9.4%, ``core_clk`` insertion 365.8 ps by
  ``make figures``, SRAM leads 51.5 to 90.2 ps, 4 of 16 in the aim), and
  ``make port-buffers`` gives 7.0 um at most.
- Second stepping ``cygnus_ser_eco`` with the series buffers of the first
  load split: SIGNOFF FAIL on slack and record. Setup at SS read -24.7 ps
  on 3 endpoints, from ``frames.backend_depth[1]`` to
  ``shifter.close_length[23]`` through ``eco_load_split36487``, the buffer
  that now drove the 15 far loads of ``net24759``: they took one stage more.
  The record check failed on the same figure. ``make eco-changes`` passed.
- Across the levels: the views of the three levels were built and pass
  their checks. ``make top-timing`` passed every group of the first stepping
  and of the second stepping (the latter on the views of the failed
  database) and failed one group of the compact: ``scan_out`` setup at SS
  read -0.6 ps at the top against +2.6 ps in the routed block
  (``engine -> scan_out[2]``), since the compact's corrections are its own
  measurement plus 3 ps. The SRAM margins and the clock budget passed for
  the three levels, the second stepping's on a database that the run's own
  margins target had rebuilt (below).

Second load split
-----------------

The setup guard of the stage (commit 3c9d44b) compares the worst setup on
the placement estimate before and after the split, and stops if it loses
more than 5 ps or turns negative. On the first split's plan it read 19.7 ps
before and -9.5 ps after, and failed. Where the driver is a buffer that
keeps loads near it, the stage now places a copy of that buffer at the far
loads' centre, fed from the buffer's own input net, so that the far loads
gain no stage: ``eco_load_clone_1``, a BUFx10 SLVT at (28.4, 58.0) um, took
the 15 loads of ``net24759``, and the two single loads behind hold buffers
on ``job_data[127]`` kept their series BUFx4f. The guard read 19.7 ps before
and 20.6 ps after. Seven nets were routed again, in two attempts (the first
stopped on DRT-1231 at ``fetch.queue_kind[2][0]$_DFFE_PP_/SE``), and no
marker was left. The final database's SHA-256 begins d0776592.

The release run's margins target, a sub-make evaluated before this build
ended, rebuilt the split stage a second time after it, in the same build
folder, and deleted the stage's output database at its route start; it
rebuilt the same final database (same SHA-256). Two ``make`` runs on one
build folder are a listed weakness.

Second stepping, release sign-off
---------------------------------

``make eco-signoff SIGNOFF_ARGS=--release`` on that database (next session,
flow of commit 3c9d44b; no stage was rebuilt, the route clean-up copied its
input through): SIGNOFF PASS, 30 checks pass and 4 are not applicable,
among them record. Setup +10.5 ps at SS, hold +3.0 ps at FF and +28.1 ps
at SS, data transition 74.99 ps at SS (``place21345/A``, limit 75), clock
transition 39.9 ps at TT, port register skew 46.7 ps, IR drop 0.91% and
1.10%, 84,768 cells placed, 117.3 mW, 620,209 um of wire, 0 router and 0
judged DRC markers. ``make eco-changes``: 96 instances added (0.113%), 2
moved (0.002%), 3 resized and 109 Vt swaps.

``make -k views top-timing margins clock-budget`` then rebuilt the second
stepping's views: every one of its 40 top-timing groups passes (the least,
``scan_out`` setup at SS, 7.1 ps at the top against 10.1 ps in the block),
and the compact's ``scan_out`` group failed as in the release run. The
SRAM margins have no slack at or below zero in the nominal and lead-chain
cases on any level; with the SRAM models scaled to the corner, read data
misses setup at SS by up to 45.5 ps on the second stepping (3 SRAMs), 45.3
ps on the first (3) and 76.0 ps on the compact (3). The clock budget gives
17.3 ps of supply-induced jitter on both steppings and 15.7 ps on the
compact, against 20 ps.

The compact's ``scan_out`` miss is taken up in run r38.
