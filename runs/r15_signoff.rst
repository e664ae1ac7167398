r15 First full sign-off run
===========================

Run r15 is the first routed database of the full-size design: the committed
flow of commit 85b7fa8 from the placement of r13, through the clock tree and
the SRAM clock taps, global route with repair, twelve passes of detailed
route, fill and the GDS. ``signoff run`` ran whole on it, in ``func`` and
``shift`` at SS, TT and FF:

::

   SIGNOFF FAIL cygnus_ser (not signed off): 21 passed; failed: routing, ir,
   drc, lvs, slack, clocks, electrical, record

Detailed route left 46 markers. They, the 11 shorts, the 24 DRC markers and
the LVS short group all sit where north pins on M4 and M5 meet the ground
rail along the die's top edge (y = 168.46 um) and, once, at a frame SRAM
pin. The floorplan already removes the bottom row, whose rail lies on the
die edge, and the top row needs the same.

::

   fail rules/Lef58CutSpacingTable/V4: 14 ... VSS and m_axi_araddr[39] at 65.085 168.462 um
   fail shorts: 11 shorts: VSS to m_axi_rdata[5] on M5 at 43.500 168.460 um ...

Timing misses by 20.2 ps at SS on ``m_axi_arready`` into the AR skid
registers (35 endpoints), and hold by 0.3 ps at FF on one scan input. Shift
mode misses hold by up to 333 ps on 80 endpoints of the ``cfg_clk`` to
``core_clk`` crossings, which the shift constraints time as synchronous
paths. The core clock's root buffer takes 200 ps of input transition at SS
from the port's specified BUFx2 driver, which fails the 100 ps limit with
106 other pins, and 306 ports meet logic with no buffer, since the flow has
no port-buffering step yet. Port register skew is 60.6 ps against 50 ps.

Static IR drop, fed only at the M8 crossings of the integration notes, is
5.54% on VDD and 15.3% on VSS, worst at the east header SRAM. The grid
strap pitch and the macro grid are still a first choice.

The project's checks on the same database:

::

   scan-shift: PASS 9 chains, lengths 1551 1551 1551 1552 1551 1551 1551 1552 (core_clk) 118 (cfg_clk)
   idle-power: idle 1.94 mW, load 25.4 mW, ratio 7.6% (limit 15%) PASS
   slvt_share_pct 6.74, hold_buffer_area_pct 5.06 (7,736 buffers)
   clock_transition_max_ps/register/ss 64.0, /sram/ss 32.7
   four-state: PASS, 11 control outputs known in each of 200 cycles after reset

The idle-power figure uses estimated parasitics on the final database, not
the extracted SPEF. ``make figures`` used the SPEF of this sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (r15)
     - Sign-off (r15)
   * - Setup WNS at SS (ps)
     - -2.4
     - -20.2
   * - Hold WNS in ``func`` (ps)
     - +8.0
     - -0.3
   * - Router markers
     -
     - 46
   * - Standard-cell area (um2)
     -
     - 11,192
   * - Power in the load window, TT (mW)
     -
     - 113.1

Not run: the second stepping's ECO, a repair stage on the routed database,
and the hand-off LEF, Liberty and SPEF views.
