Run r30: the compact derivative with its mended clock tree
==========================================================

Run r30 builds the compact derivative again with the clock tree options of
commit e12c764 (branch-point buffers beyond 20 um and a repeater halfway on
the ``core_clk`` trunk), on the machine of run r29. ``make
LEVEL=cygnus_ser_compact BUILD=build/r30 route`` built it from an empty
folder through detailed route. Its floorplan, grid and placements equal
r29's byte for byte. The level file changed after the route (commit
57a6118, the clock split of the routed rounds), so the rounds, fill and GDS
ran by their scripts with the environment that ``make`` gives them
(``FLOW_LEVEL``, ``FLOW_BUILD``, ``FLOW_SYNTH``), and the first round ran
three times: it stopped twice on a clock load it could not split
(``RSZ-3017``), which commits 4fb7880 and the one after it mend.

Clock tree and route
--------------------

::

   clock tree: 33 branch drivers widened to BUFx24
   clock tree: repeater on the core_clk trunk to clkbuf_0_port_net_core_clk at 96.251 45.184
   clock repair: worst slack max 10.2, min 5.0 (placement estimate, SS and FF)
   global route: worst slack max 5.6, min 8.5, no overflow
   detailed route: Total wire length = 584125 um, 0 violations, 39 minutes, peak 29.9 GB

At global route 23 pins were over 75 ps, against 37 in r29, and the worst
clock pin read 86.1 ps against 195.8 ps. Every input port drove its port
buffer alone after the clock repair, at most 8.7 um away.

Route repair and rounds
-----------------------

The route repair swapped 4 cells to a faster Vt and none for hold, and left
setup +17.8 ps and hold +3.9 ps at FF with 10 ps of uncertainty. Its
extraction showed 17 pins over 75 ps: 16 inputs of one data net at up to
79.95 ps and one clock pin, ``clkbuf_leaf_28_port_net_core_clk_regs/A`` at
77.7 ps, on a branch of the ungated registers' tree that runs 150 um from its
BUFx12f driver. The first round buffered the data net by design repair and
split the clock load with a BUFx12f halfway:

::

   eco route: 17 pins over the transition limit, worst hold 3.9 ps, worst setup 17.8 ps
   eco route: clkbuf_leaf_28_port_net_core_clk_regs/A is over the limit behind clkbuf_2_3_1_port_net_core_clk_regs/Y, buffered at 104.5535 47.385000000000005
   eco route: 2 cells added, 0 resized, 0 moved, 4 nets to route

The round's first route attempt stopped on DRT-1231 at a kept scan-enable
pin, as in runs r24 and r25, and the second attempt, from the round's
database, routed with no violation (179 markers after its first pass, 0 at
the end).

Rounds 2 and 3, fill and GDS
----------------------------

The session that ran round 1 ended while round 2 read its fresh extraction.
The next session ran rounds 2 and 3, the fill and the GDS by the same
scripts from round 1's database (13:35 to 13:41 UTC). Neither round found
anything to repair, and each wrote its input through unchanged:

::

   eco route: 0 pins over the transition limit, worst hold 3.8 ps, worst setup 15.5 ps
   eco route: nothing left to repair, database written unchanged

The feed-point script, run on the final database, wrote
``signoff/cygnus_ser_compact.sources.toml`` unchanged.

Sign-off
--------

``signoff run signoff/cygnus_ser_compact.toml`` passed every check but
``record``, which found no row for the compact in ``runs/signoff.csv``:

::

   slack   setup/func/SS  0.015548 ns, fetch.read_read[0]$_SDFFE_PP0P_/QN to fetch.rsp_data_reg[35]$_DFFE_PP_/D
   slack   hold/func/FF   0.003814 ns, ring.first_strobe[11]$_DFFE_PP_/QN to fetch.stream_bank[7].data[245]$_DFF_P_/SI
   slack   hold/func/SS   0.029717 ns, ring.end_length[11]$_DFFE_PP_/QN to encoder.a_value[147]$_SDFF_PP0_/SI
   electrical slew/func/SS  0 pins over; worst place29931/A 0.07488 ns (at most 0.075)
   clocks  slew/func/TT   36.37 ps (at most 60); port_skew/func/SS/core_clk 0.034141 ns (at most 0.05)
   ir      drop/VDD 1.0169 %, drop/VSS 1.448 % (at most 3)
   SIGNOFF FAIL cygnus_ser_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

LVS, DRC (0 markers beyond the stock classes), routing (0 opens, shorts and
rule violations), power (116.3 mW at TT on the workload) and the bench,
equivalence and gate-level runs passed. The die is 239.544 x 160.920 um
(38,547 um2, 1.4886), with 88,612 standard cells of 11,959 um2: 65.1% of the
core with the macros.

A run with ``--record`` then wrote the compact's figures into
``runs/signoff.csv``.

Project checks
--------------

On r30's final database and its sign-off run's SPEF:

::

   four-state: PASS, 11 control outputs known in each of 200 cycles after reset
   port_buffers: 459 inputs, farthest port buffer 8.7 um (limit 40 um), 0 failures
   layout_figures: 0 targets failed (SLVT 6.11%, hold buffers 2.81% of cell area,
     core_clk insertion mean 373.0 ps at SS against the aim of about 300)
   scan-shift: PASS 9 chains, lengths 1552 1553 1552 1553 1553 1552 1553 1553 (core_clk) 118 (cfg_clk)
   idle-power: idle 2.5 mW, load 28.9 mW, ratio 8.7% (limit 15%) PASS
   PASS views of cygnus_ser_compact: 0 failed

The checks across levels, run with ``STEPPINGS=cygnus_ser_compact`` on r30
alone:

::

   top timing: PASS, 2 sessions
   registers: 12548 paths, worst 13.1 ps (encoder.d_parts\[2\]$_DFFE_PP_), mean 11.8 ps
   SRAMs: 16 paths, worst 16.2 ps (ring.ring3.macro)
   PASS supply-induced jitter at most 16.2 ps, 20.0 ps allowed
   0 SRAM slacks at or below zero in the nominal and lead-chain cases, 8 with the SRAM models scaled to the corner

With the SRAM models scaled to the corner, the read data of
``walker.descriptor_bank[1]`` misses setup at SS by 57.7 ps (63.6 ps in
r28), the known weakness of the SRAM models.

.. figure:: r30_final.png

   Run r30's final layout, fill left out: the staging ring in the north-east,
   the frame stack in the pocket under it, the schema tables along the south
   edge, and the fetch unit (green), encoder (orange), shifter (red) and
   walker (blue) in the logic region.
