r14 and r15 Clock tree and global route
=======================================

Both runs start from the placement of r13 (commit 18f3aa7). r14 built the
tree with clusters of up to 20 sinks within 40 um, and hung each SRAM on its
tap through one BUFx12f, placed at the tap when the tap was far. Its stage
was not committed in that form. r15 is the committed clock stage: clusters
of 12 within 30 um, and a BUFx12f every 45 um from the tap to the SRAM.

r14 met setup and hold after the tree and at global route, but the figure
script found the clock transition over the limit:

::

   clock_transition_max_ps/register/ss 68.9   (limit 60)
   clock_transition_max_ps/sram/ss 592.2      (limit 60)

The SRAM figure came from the single buffer driving up to 230 um of wire to
the far SRAMs of the south row and the ring, and the register figure from
leaf clusters of 20 sinks. r15 fixed both:

::

   clock_transition_max_ps/register/ss 56.5
   clock_transition_max_ps/sram/ss 31.5

The tap estimate was fitted on r15's first tap run (a fixed 50 ps and
0.8 ps per um of new wire), so that the SRAMs land 20 to 72 ps ahead of the
registers that drive them at the tap stage (``6_sram_taps.rpt``). After
repair the figure script measures 35 to 83 ps, because repair and
legalization move the registers' arrivals.

Before hold repair the worst endpoints were scan inputs (``SI``), which the
flow repairs because ``scan_en`` stays free, and the AXI read data into the
fetch unit's stream banks (-140 ps and -118 ps).

r14's detailed route was stopped after its second pass (19,482 violations
after the first) to free memory for r15's, which needed about 28 GB.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - r14
     - r15
   * - Setup WNS after the tree (ps)
     - +10.3
     - -19.5
   * - Hold WNS after the tree (ps)
     - +3.9
     - +3.2
   * - Hold buffers after the tree
     - 7,049 (4.86% of cell area)
     - 6,704 (4.42%)
   * - Register clock insertion, min / mean / max (ps)
     - 443 / 548 / 591
     - 497 / 568 / 634
   * - Register clock skew, SS / FF (ps)
     - 149 / 76
     - 137 / 68
   * - Register clock transition, SS (ps)
     - 68.9
     - 56.5
   * - SRAM clock transition, SS (ps)
     - 592.2
     - 31.5
   * - Setup WNS at global route (ps)
     - -1.7
     - -2.4
   * - Hold WNS at global route (ps)
     - +8.0
     - +8.0
   * - Global route overflow
     - 0
     - 0
   * - M2 usage at global route
     - 40.8%
     - 40.6%

The setup misses after the tree and at global route are on clock-gate
enables (``fetch.stream_bank[*].gate``), whose clock pin sits ahead of its
subtree. r15 also started its repair at global route from ``scan_out[0]``
in ``func`` (-69 ps), which the repair closed.
