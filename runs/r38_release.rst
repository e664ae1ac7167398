Run r38: the compact's port margin and the release run of release 1.2
=====================================================================

Run r38 adds a port margin stage to the compact derivative after its routed
rounds and signs the three levels of the frozen RTL cab746f off together in
one release run. It works in the clone and build folder of run r37, at
commit a9520bc, with ``make compact`` and then ``make signoff
SIGNOFF_ARGS=--release``.

Cause
-----

In release run r37 ``make top-timing`` failed one group of the compact:
``scan_out`` setup at SS read -0.6 ps at the top on its corrected views
against +2.6 ps in the routed block, on the path from
``fetch.head_token[54]`` through a load buffer and twelve wire repeaters
(ten of them LVT) and the port buffer to ``scan_out[2]``. The compact's view
corrections are its own measurement plus 3 ps, so a group with less than
about 3 ps in the block fails at the top. The block's own constraints count
the port budgets from a register near the mean register arrival (the
signoff helper ``at_mean_arrival``); on round 3's database with the flow's
extraction they gave the same path 26.4 ps, because the chosen register is
clocked later than the mean, while ``make top-timing`` counts from the mean
itself (333.2 ps at SS). No stage of the flow could see the shortfall.

Stage
-----

``flow/scripts/port_margin.tcl`` reads the compact's round 3 database with
a fresh extraction, writes the mode SDC without its port delays (the filter
of ``checks/top/block_timing.tcl``, now shared in
``checks/top/port_groups.tcl``), reads it with the clock ports undriven as
the views are written, and sets the port budgets from the mean register
arrival at SS with ``fabric_budgets``, as the top-timing check times the
block. Every data cell on a port path under 10 ps of setup at SS then takes
the next faster Vt of the same size, in up to four passes. The stage fails
and writes no database if a port path stays under the margin, if the worst
setup or hold at SS or the registers' worst hold at FF falls, or if the
count of pins over the transition limit grows.

Trials on r36's round 3 database, outside the build folder:

- Margin 10 ps: one port path under it (``scan_out[2]``, 2.6 ps); the ten
  LVT buffers on it (``load_slew41965``, ``wire41953`` to ``wire41957``,
  ``wire41962`` to ``wire41964`` and ``port_buffer_scan_out_2_``) went to
  SLVT, and the second pass found none under 10 ps. Worst setup by these
  budgets 2.58 ps before and 10.21 ps after, hold at SS 29.26 ps and the
  registers' hold at FF 1.88 ps before and after, no pin over the
  transition limit.
- Margin 400 ps, which no Vt swap can reach: 1,620 paths under it, 6,609
  swaps in four passes, 1,508 paths left; the stage failed and wrote no
  database. Its hold, setup and transition guards did not move in either
  trial, so they were not seen to fail.

Build
-----

``make compact`` at a9520bc ran only the new stages: the extraction of
round 3, the port margin stage (the same ten swaps and figures as the
trial), fill and GDS, in about three minutes.

The picture of the compact's final database (``runs/r38_compact_final.png``)
was drawn by ``flow/scripts/dump_boxes.tcl`` and
``flow/scripts/layout_picture.py``, fill left out.

.. figure:: r38_compact_final.png

   The compact derivative of RTL cab746f after run r38's port margin stage,
   cells coloured by unit.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` started at 16:13 and ended at
17:32 with exit status 0. No stage was rebuilt; the second stepping's route
clean-up copied its input through as in every ``make``.

- First stepping ``cygnus_ser``: SIGNOFF PASS, 29 checks pass and 5 are not
  applicable, with the figures of run r37 (the same database): setup
  +7.8 ps at SS, hold +4.0 ps at FF and +30.4 ps at SS, data transition
  97.9 ps (``_101282_/B``), clock transition 41.0 ps at TT, port register
  skew 46.6 ps, IR drop 1.10%, 84,672 cells, 117.2 mW. Four-state, scan
  shift, ``make figures`` (SLVT 6.80%, hold buffers 2.76%) and idle power
  (9.4%) pass.
- Compact ``cygnus_ser_compact``: SIGNOFF PASS, 29 pass and 5 not
  applicable, record among them: setup +11.2 ps at SS, hold +1.9 ps at FF
  and +29.3 ps at SS, data transition 74.2 ps (``encoder.d_low[149]$_DFF_P_/D``),
  clock transition 29.5 ps, port register skew 39.4 ps, IR drop 1.10% (VDD)
  and 1.44% (VSS), 90,793 cells, 12,165 um2 (65.6%), 116.8 mW, 589,710 um of
  wire. Four-state, scan shift, ``make figures`` (SLVT 6.25%, hold buffers
  3.18%, insertion 365.8 ps, SRAM leads 51.5 to 90.2 ps, 4 of 16 in the
  aim), idle power (9.4%) and ``make port-buffers`` (7.0 um at most) pass.
- Second stepping ``cygnus_ser_eco``: SIGNOFF PASS, 30 pass and 4 not
  applicable, with the figures of its sign-off in run r37: setup +10.5 ps,
  hold +3.0 ps at FF, data transition 74.99 ps; ``make eco-changes`` passes
  (96 added, 2 moved).
- Views of the three levels pass their checks. ``make top-timing`` passes
  in its six sessions: every group of the three levels meets at the top,
  3.0 to 5.4 ps below the routed block on the steppings and 3.0 to 3.9 ps on
  the compact. The compact's least is now ``scan_out`` setup at SS, 6.7 ps
  at the top and 10.2 ps in the block (``scan_out[1]``, which the stage left
  at 10 ps or more); the steppings' least is 7.1 ps (``scan_out[0]``). The
  compact's measured corrections and mean arrivals went into the
  integration notes (Compact derivative).
- ``make margins``: no SRAM slack at or below zero in the nominal and
  lead-chain cases; with the SRAM models scaled to the corner, 9 read-data
  setup misses at SS, 3 on each level (up to 45.3, 45.5 and 76.0 ps).
  ``make clock-budget``: 17.3 ps of supply-induced jitter on each stepping
  and 15.7 ps on the compact, against 20 ps.

CI (``.ci/run`` from a clean clone with an empty home) passed on commit
a4bbcf4, which has the port margin stage.
