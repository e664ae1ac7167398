Run r24: release 1.1 from a clean checkout
==========================================

Run r24 builds release 1.1 from a fresh clone beside the project's locked
limits, with an empty build folder, on the machine of run r23.

What ran
--------

::

   make gds                               (commit 69151fe, 13:06 to 15:37 UTC)
   make eco, first attempt                (commit dfb1184, 15:37 to 15:59 UTC, failed)
   make eco                               (commit 47cef1a, 15:59 to 18:30 UTC)
   make views-base                        (commit 47cef1a, 16:57 to 17:01 UTC)
   the checks of make signoff --release   (commit 352476a, from 18:30 UTC)

``make gds`` was started on the commit of release 1.0, because the first
stepping's flow is unchanged in release 1.1. The clone was fast-forwarded
before each later step. No commit after 69151fe changes an input of the
first stepping's stages, and none of them was built again. The second
stepping was built with ``make eco`` ahead of ``make signoff``, so that its
three incremental routes did not wait for the bench changes. Once it was
built, no route needed the memory, so the steps of ``make signoff`` were run
by a script with both steppings' ``signoff --release`` runs side by side
(``make sources``, both ``signoff`` runs, ``make eco-changes``, the
four-state and scan shift checks, then ``make figures`` and the idle power
check, then ``make views``), to finish within the session. Every stage ran
at its pinned thread count: four for OpenROAD, twelve for the first
stepping's router and eight for the second stepping's.

First stepping
--------------

The first stepping did not come out as r19 and r23 did. Instance by
instance, every stage up to the clock tree equals r23. The clock repair
stage differs in two instances only:

::

   r24  sram_tap_ring_ring2_macro_5 BUFx12f_ASAP7_75t_L 206280 127980 MY
        sram_tap_ring_ring2_macro_6 BUFx12f_ASAP7_75t_L 205308 168480 R0
   r23  sram_tap_ring_ring2_macro_5 BUFx12f_ASAP7_75t_L 205308 127980 R0
        sram_tap_ring_ring2_macro_6 BUFx12f_ASAP7_75t_L 206280 168480 MY

The two chain buffers of ``ring.ring2.macro`` take the same sites and are
mirrored the other way round. The stage's log and its tap report equal
r23's apart from run times. Two repeats of the stage on r24's own tree
database, side by side at four threads each, both gave r23's result, so the
stage does not repeat at its pinned thread count. The change then reaches
every later stage: global route ends at the same slacks (+4.7 ps setup and
+13.1 ps hold) with 5 more nets and other guides, and detailed route gives
600,780 um of wire against 601,709 um. That is the wire length of the
release 1.0 checkout built on another machine, whose other figures r24 also
shares (setup +10.1 ps, hold +10.0 ps). So the first stepping has at least
two outcomes: r19, r22 and r23 had one, and r24 and that build the other.
Detailed route has not been seen to differ on equal inputs.

The first stepping's ``signoff`` run comes with ``make signoff`` once the
second stepping is built.

Second stepping
---------------

The second stepping was built from r24's first stepping, not from r19's.
The Vt swaps left 31 pins over 75 ps (r20: 33), and the first round added
25 buffers on 41 nets, as in the other machine's build. The router's pin
access on the legalized database found an access point for every one of
279,078 signal pins, so the new check moved nothing. The router then
stopped, as on that machine, at 30 to 40% of its first pass:

::

   [ERROR DRT-1231] Pin fetch.stream_bank\[2\].data\[86\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 295 eco route: no instance fetch.stream_bank[2].data[86]$_DFF_P_ for pin fetch.stream_bank\[2\].data\[86\]$_DFF_P_/SE

The retry read the pin from the router's messages, which were complete when
the router returned, but looked the instance up with its brackets unescaped,
while the database holds the escaped name. Commit 47cef1a looks it up as the
database holds it, and the retry test now uses an escaped name and fails on
the earlier lookup. The pin belongs to ``net28613``, a scan enable net of 23 pins behind
``wire28621`` (BUFx16f) that the ECO did not touch and whose wire it kept.
No new cell stands near the flop: the nearest cell that the ECO changed at
all is a Vt swap 16.2 um away, and the nearest new buffer is farther still.
Pin access run on its own on the legalized database gives the pin an access
point. So no new cell took the pin's last access point. The router lost it
on a kept net whose wire it took up in its first pass, which the separate
pin access does not show, and only the retry handles it.

With the lookup fixed, the retry destroyed ``net28613``'s wire and routed
again in the same session. That attempt ended after twelve passes with 163
markers (85 metal spacing, 46 shorts, 37 of them on M6), and its last nine
passes did not reduce them. The aborted attempt had already rewritten part
of the die, which the second attempt took as kept wires. The second round, a session of its own on that
database, took 10 more buffers on 16 nets for 16 pins over 75 ps, and its
router cleared every marker by its fifth pass (226, 150, 147, 1, 0). A retry
should therefore start a session of its own from the round's input, with
the named nets' wires removed.

The third round started with 7 pins over 75 ps, added 2 buffers on 3 nets
and routed clean. ``make eco-changes`` counts 37 instances added (0.045%),
none moved and 70 Vt swaps (r20: 32, 0% and 64).

.. list-table::
   :header-rows: 1

   * - Round
     - Pins over 75 ps at the start
     - Buffers added
     - Router markers at the end
   * - 1
     - 31 (r20: 33)
     - 25 on 41 nets
     - 163, after DRT-1231 and the retry
   * - 2
     - 16 (r20: 4)
     - 10 on 16 nets
     - 0
   * - 3
     - 7 (r20: 1)
     - 2 on 3 nets
     - 0

Sign-off
--------

Both ``signoff --release`` runs started at 18:30 on commit 352476a, with
``lock`` passing against the locked copy beside the clone. The second
stepping fails ``electrical``:

::

   fail slew/func/SS: 5 pins over; worst hold28297/A 0.09838 ns (at most 0.075), job_data[33] 0.09643 ns (at most 0.075)

   hold28297/A     0.075000    0.098384   -0.023384 (VIOLATED)
   job_data[33]    0.075000    0.096430   -0.021430 (VIOLATED)
   hold28253/A     0.075000    0.088280   -0.013280 (VIOLATED)
   job_data[25]    0.075000    0.086680   -0.011680 (VIOLATED)
   hold28271/A     0.075000    0.076049   -0.001049 (VIOLATED)

All five are on the nets of two input ports and the hold buffers behind
them. ``repair_design`` left them in every round, and the ECO's load
splitting skips a net that a port drives. r19's database had no such pin,
so r20 never met the case. A buffer at the port is the fix, as the next
change to the ECO. The miss stands in ``signoff/pending``.

The first stepping gives SIGNOFF PASS under ``--release`` (29 passed, five
not applicable), ``record`` included, so every figure lies within 2% of
r19's. The second stepping passes every other check, ``record`` included.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 / r20
     - r24 first stepping
     - r24 second stepping
   * - Setup at SS
     - +10.0 / +8.3 ps
     - +10.1 ps
     - +9.6 ps
   * - Hold at FF
     - +10.1 / +3.8 ps
     - +10.0 ps
     - +4.5 ps
   * - Wire length
     - 601,709 um
     - 600,780 um
     - 600,703 um
   * - Clock arrival at SS (``signoff``)
     - 365.8 / 365.1 ps
     - 364.9 ps
     - 364.3 ps
   * - Port register skew
     - 39.8 / 41.6 ps
     - 40.2 ps
     - 41.0 ps
   * - Power in the load window, TT
     - 115.8 mW
     - 115.8 mW
     - 115.8 mW
   * - Router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0

The feed points are unchanged (``make sources``), and the four-state and
scan shift checks pass (9 chains, 1,552 or 1,553 flops on ``core_clk`` and
118 on ``cfg_clk``).

What failed or was not checked
------------------------------

- The second stepping fails ``electrical`` as above, so release 1.1 is not
  signed off.
- The steps of ``make signoff`` were run by a script, not as the one
  ``make`` target, so that both ``signoff`` runs could run side by side
  within the session.
- The idle power check, ``make views`` for the second stepping,
  ``make margins``, ``make clock-budget`` and ``make top-timing`` had not
  run on r24's databases when this record was written. The margins, the
  clock budget and the top-level run in the documents are r23's.
- The DRC seed runs of the second stepping were not made.

- The first attempt of the second stepping failed in its retry, as above.
- The pin access check before the route did not see the pin that failed.
