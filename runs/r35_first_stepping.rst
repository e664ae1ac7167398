Run r35: the first stepping's clock tree and routed rounds
==========================================================

Run r35 builds the first stepping of the frozen RTL cab746f again with the
flow of commits 5d6f359 and 80c24a7 (the rounds later with ecc6551 and
91026da), in the clone of release run r34 with its build folder. Synthesis
was kept, and every later stage was rebuilt because the level's settings
changed. It then goes on to the first stepping's sign-off and to the second
stepping (``make gds``, ``make level-signoff SIGNOFF_ARGS="--release
--record"``, then ``make level-checks eco-signoff``).

Cause
-----

Run r34's first stepping left its route repair with a clock buffer input of
frame slot 1's gated tree at 80.4 ps at SS, against the 60 ps clock limit,
and no stage of the flow had reported it. OpenSTA applies the SDC's
``set_max_transition -clock_path`` to no pin: on r34's routed database,
``report_check_types -max_slew`` named only the two data pins over 100 ps,
and with the clock limit set to 20 ps it still named no clock pin. Measured
pin by pin (``sta::is_clock`` and the pin's ``slew_max``) with the route
repair's extraction, 15 clock pins were over 60 ps:

::

   clkbuf_4_0__f_frames.frame_slot[1].gate.gated_clk/A    80.4   (and 7 more of that net, 66.1 to 79.8)
   clkbuf_leaf_23_fetch.extract_clk/A                     69.4   (leaves 24 and 25: 65.7, 67.6)
   clkbuf_3_0_0_walker.gate.gated_clk/A                   61.7   (3 more of that net, 60.1 to 60.9)

The tree builder gave each frame slot's gate one ``BUFx24`` root driving
sixteen leaf drivers spread over 43 um, and the fetch unit's extract clock
one ``BUFx24`` driving twelve leaf drivers, four of them 75 to 85 um away.
The route repair's other misses were the port net of ``job_data[33]`` at
110.2 ps and its hold buffer's input at 112.2 ps, 15 um up the crowded west
edge, which Vt swaps cannot mend.

Fix
---

- The first stepping's tree takes the compact's branch-point buffers beyond
  20 um, and every tree buffer farther than 60 um from its driver gets a
  ``BUFx12f`` halfway (ten on this placement).
- Clock repair, global route and route repair report every clock pin over
  57 ps, 3 ps under the limit for the difference between the flow's
  extraction and sign-off's.
- The three routed rounds of the compact (``eco/eco_route.tcl``) now follow
  every level's route repair. A level's own rounds split a clock load over
  57 ps like a data load, and buffer a port net over its limit next to its
  port. The second stepping starts from the first stepping's last round and
  keeps its tree frozen.

Trials on r34's placement (the same database as r35's, byte for byte), by
the placement estimate with the M5 wire model:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock pin
     - Clock pins over 50 ps
   * - r34, after clock repair
     - 81.3 ps
     - 127
   * - branch-point buffers, tree stage
     - 90.0 ps (extract clock leaf)
     - 13
   * - with the repeaters, tree stage
     - 52.0 ps
     - 6

Build
-----

The floorplan to detailed placement databases equal r34's byte for byte, and
the tree stage's database equals the trial's.

::

   clock repair:    worst slack max 7.3, min 5.1 (r34 9.9, -2.7); 2 clock pins over 57 ps by the placement estimate
   global route:    worst slack max 0.5, min 13.2 (r34 -5.9, 13.6), no overflow; 6 clock pins over 57 ps
   detailed route:  Total wire length = 620301 um, 0 violations (r34 613,919 um)
   route repair:    worst slack max 12.9, min 7.1 (r34 6.9, 8.7), 16 Vt swaps; 18 data pins over 100 ps, 5 clock pins over 57 ps (65.4 ps at worst)

The data pins over 100 ps after the route repair lie on the nets of the job
ports along the west edge and of two descriptor registers (133.8 ps at worst,
``hold28721/A`` on ``job_data[126]``). The five clock pins are the SRAM tap of
``walker.header_bank`` (65.4 ps, 102 um from its driver) and four leaf drivers.

Round 1 buffered three port nets next to their ports, split one data load
and five clock loads halfway along their wires, and routed 15 nets. Its first
attempt stopped on DRT-1231 (``fetch.queue_kind[2][0]$_DFFE_PP_/SE``), and the
second routed clean. Its extraction left no clock pin over 57 ps and three
data pins over 100 ps (109.5 ps at worst) for round 2.

Round 2 found three data pins over 100 ps on the nets of
``job.descriptor[114]$_DFF_P_/QN``, whose loads are ``hold28561/A`` (109.5 ps)
and the scan input of ``job.descriptor[125]`` (108.7 ps). The driver itself
was over the limit, so the round's split, which then took only loads behind
a driver within the limit, passed them by, and ``repair_design`` judges that
wire by its Steiner tree. The round changed no net and still spent
45 minutes on a route of none (its pin access, a stop on DRT-1231 at the same
pin as round 1, and the retry). Round 3 was stopped in its extraction.

The rounds now split a load over its limit whatever its driver's transition,
and a round that changes no net writes its input through without a route
(commit ecc6551). Their first run stopped at once: the split located pins by
odb instance name, which odb keeps escaped for bracketed names, so
``job.descriptor[114]$_DFF_P_`` was not found (commit 91026da locates them
through the STA pin). The rounds then ran again from round 1 at 19:55.

The second run of the rounds:

::

   round 1: 9 pins over the transition limit, 5 clock pins over 57.0 ps, worst hold 7.1 ps, worst setup 12.9 ps
            3 port nets buffered next to their ports, 8 loads buffered halfway along their wires (5 clock loads)
            11 cells added, 18 nets to route; attempt 1 stopped on DRT-1231 (fetch.queue_kind[2][0]$_DFFE_PP_/SE),
            attempt 2 routed clean, 620,199 um
   round 2: 0 pins over the transition limit, 0 clock pins over 57.0 ps, worst hold 4.0 ps, worst setup 7.8 ps
            nothing left to repair, database written unchanged
   round 3: the same

Fill and GDS followed. The first attempt at the sign-off stopped at once on
two things: ``make sources`` found the committed power feed points of the
narrower die (commit 5738b18 holds r35's), and ``signoff`` refuses
``--release`` with ``--record`` ("write it in a run of your own"). The
sign-off runs with ``--record`` first and then with ``--release``.

Sign-off
--------

``make level-signoff SIGNOFF_ARGS=--record`` (21:06 to 21:27), then
``make level-signoff SIGNOFF_ARGS=--release`` (21:27 to 21:45):

::

   SIGNOFF PASS cygnus_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cygnus_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack | setup/func/SS | 0.007822 ns (at least 0), frames.backend_depth[1]$_SDFF_PP0_/QN to shifter.close_length[23]$_DFFE_PP_/D
   slack | hold/func/FF  | 0.004036 ns
   electrical | slew/func/SS | 0 pins over; worst _101282_/B 0.09794 ns (at most 0.1)
   clocks | slew/func/TT | 40.995 ps (at most 60), fetch.route_select[1]$_SDFFE_PP0P_/CLK; 0 of 12581 pins over
   clocks | port_skew/func/SS/core_clk | 0.046598 ns (at most 0.05), core_reset_sync.stage3_n$_DFF_P_/CLK at 0.4417, mean 0.3951
   ir | drop/VDD | 0.90514 % (at most 3); drop/VSS | 1.0989 % (at most 3)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r28)
     - r35
   * - Setup at SS; hold at FF and SS
     - +10.0; +10.1 and +35.2 ps
     - +7.8; +4.0 and +30.4 ps
   * - Data transition; clock transition
     - 90.4 ps; 45.4 ps
     - 97.9 ps; 41.0 ps (at TT)
   * - Port register skew
     - 39.8 ps
     - 46.6 ps
   * - Wire; placed cells
     - 601,709 um; 82,405
     - 620,200 um; 84,672
   * - IR drop, VDD and VSS
     - 1.60% and 1.82%
     - 0.91% and 1.10%

.. figure:: r35_final.png

   The final database, fill left out, drawn by ``flow/scripts/dump_boxes.tcl``
   and ``flow/scripts/layout_picture.py`` (the ``picture`` target's scripts,
   run on ``final/6_final.odb``).

Sign-off judges the clock transition at TT, where the worst pin reads
41.0 ps. The margins are thinner than release 1.1's in data transition, port
register skew and hold at FF, and each holds.

Project checks
--------------

``make level-checks`` on the signed-off database:

::

   four-state: PASS, 11 control outputs known in each of 200 cycles after reset
   scan-shift: PASS 9 chains, lengths 1556 1557 1557 1557 1556 1557 1557 1557 (core_clk) 118 (cfg_clk)
   PASS slvt_share_pct 6.80 at most 35
   PASS hold_buffer_area_pct 2.76 under 10
   REPORTED clock_insertion_mean_ps/core_clk/ss 423.3 aim about 300
   SRAM lead at SS 49.5 to 79.2 ps, 4 of 16 within the aim of 40 to 60 ps
   idle-power: idle 2.79 mW, load 29.6 mW, ratio 9.4% (limit 15%) PASS

Checks across levels, first stepping alone
------------------------------------------

In the next session the r35 clone's build folder was attached to a new clone
of commit a57ddac, whose only change to the first stepping is a comment of
``flow/scripts/finish.tcl``. ``make views-base`` then rebuilt the final
database (its GDS stamp matched, so the GDS was kept) and wrote the views, and
``make margins``, ``make clock-budget`` and ``make top-timing`` ran with
``STEPPINGS=cygnus_ser`` against the r35 sign-off run's SPEF:

::

   views:        PASS views of cygnus_ser: 0 failed
   margins:      0 SRAM slacks at or below zero in the nominal and lead-chain cases, 3 with the SRAM models scaled to the corner
                 nominal: setup in +40.1, read setup +42.5 (walker.descriptor_bank[5]), hold in FF +22.0 (ring.ring0)
                 sram_corner: read setup -45.3, -31.6 and -8.1 ps (descriptor_bank[5], frames.high_ram, descriptor_bank[7])
   clock-budget: registers 12581 paths, worst 15.4 ps; SRAMs 16 paths, worst 17.3 ps (ring.ring3.macro)
                 PASS supply-induced jitter at most 17.3 ps, 20.0 ps allowed
   top-timing:   FAIL, 4 of 40 checks with the view more optimistic than the block by over 1 ps:
                 SS job_cpl in setup 140.7 / 135.2, SS scan in setup 215.8 / 211.2,
                 FF m_axi in setup 271.2 / 265.1, FF job_cpl in setup 365.8 / 359.9 (top / block, ps)

The top-timing check failed on the view corrections of release 1.1. Timed
without corrections (``checks/top/top_timing.sh`` with a corrections file
that names only the second stepping, so that it measures the first), the
views gave up to 38.7 ps more setup slack and 56.8 ps more hold slack than
the block at SS, and 24.6 and 31.5 ps at FF. Each fixed correction became the
larger of release 1.1's and r35's (commit 57b14be), and ``make top-timing``
then passed (40 of 40). The block's own slack under the budgets is thinnest
on the outputs' setup at SS: 10.1 ps (``scan_out``) and 11.1 ps (job and
completion outputs).

Second stepping
---------------

The second stepping's Vt stage was built on r35's last round. Its round 1
found 145 pins over 75 ps, hold -1.0 ps and setup +7.8 ps. It buffered 14 port
nets next to their ports and split 6 loads (+10.7 ps, +2.3 ps after repair);
its route stopped on DRT-1231 at ``fetch.queue_kind[2][0]$_DFFE_PP_/SE`` and
its second attempt ended after 12 iterations with 10 markers beside the west
edge's port buffers (58 minutes, 30.3 GB). Round 2 found 61 pins over 75 ps,
hold +2.9 ps and setup +7.5 ps. The route clean-up stage (commit a57ddac)
was added for the markers.

