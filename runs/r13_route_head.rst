r10 to r13 Registered read-route head
=====================================

Runs r08 and r09 left ``m_axi_rready`` as the worst port path: a 16-way
select of the route table by ``route_read``, then the stream-room compare,
inside the 550 ps that the 450 ps output budget leaves. The head entry now
sits in registers, and ``m_axi_rready`` and the beat routing start from them.

The first three tries moved the miss instead of removing it:

- r10 loaded the head from the push of the same cycle and selected the
  entry after the head with the last beat. Synthesis merged the two table
  reads into one whose index is ``route_read + beat_last``, so
  ``m_axi_rvalid`` went through the adder and the select (-65.3 ps).
- r11 kept the two candidates as wires of their own. The index
  ``route_read + 1`` then shared the adder of the next ``route_read``
  (-43.0 ps).
- r12 made the second index a register. ``m_axi_rvalid`` still reached the
  head through the push bypass, because a line's allocation depends on the
  beat that fills it (-72.6 ps). This run also placed the descriptor bank
  select badly (-235.3 ps at ``walker.d_bad``), which we take as the placer's
  spread and not as a change of the RTL.

r13 (commit 18f3aa7) reloads the head registers from the table every cycle,
with no push bypass. An entry pushed into an empty table is then seen a
cycle late, which no beat can meet, since its read leaves through the
registered AR channel first. The bench, coverage, mutants and the
four-state check pass, with the same workload figures.

::

   wns max -22.5
   tns max -53.8
   worst slack min -6.3

   -22.5 walker.lowest[0]
   -18.4 m_axi_rready (from core_reset_sync.stage4_n)
    -8.9 walker.first[2]

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
     - r11
     - r12
     - r13
   * - WNS (ps)
     - -22.7
     - -65.3
     - -43.0
     - -235.3
     - -22.5
   * - TNS (ps)
     - -105.2
     - -470.1
     - -280.6
     - -568.2
     - -53.8
   * - Worst port path (ps)
     - -22.7
     - -65.3
     - -43.0
     - -72.6
     - -18.4

The remaining placed misses are the walker's header and descriptor selects,
which read SRAM data across the south row, and ``m_axi_rready``, whose
reset term now comes from the core reset's buffer tree at placement. The
SRAM clock lead of the clock tree gives the first about 50 ps, and repair
after the tree closes the second (run r14).
