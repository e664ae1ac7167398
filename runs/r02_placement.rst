r02 and r03 Placed timing at SS
===============================

Both runs take the synthesized netlist through the floorplan, power grid,
scan swap, taps, global placement with scan stitching, and detailed
placement, and time it at SS with the func SDC, ideal clocks, 5% OCV and
30 ps of setup uncertainty.

r02 missed by 186.5 ps. Its worst paths all start at the walker's header
bank select:

::

   -186.5 walker.header_bank  walker.first[2]
   -182.3 walker.header_bank  walker.first[6]
   -147.7 walker.header_bank  walker.q_hold[2]

The header macros stand at the east end of the south row and the walker's
registers in the west half, so the path was mostly a chain of wire buffers
(about 600 ps of the 1,125 ps arrival). Between r02 and r03 the walker and
fetch RTL changed, with several fetch paths (the issue decision, the ring
occupancy count) shortened. The header path is no longer among the worst in
r03, but this record does not attribute the gain to one change.

r03 (RTL of commit 4b044d3) placed at WNS -21.0 ps and TNS -376.1 ps, within
the 5% of the period that the trial allows:

::

   wns max -21.0
   tns max -376.1
   worst slack min -4.2

   -21.0 fetch.route_read[1]        m_axi_rready
   -18.0 frames.backend_depth[1]    walker.base[5]
   -17.6 frames.backend_depth[1]    walker.base[7]

The remaining paths are the read-ready output against its 450 ps budget and
the frame stack's push check into the walker's base register. The worst hold
figure is on input ports with a 0 ps minimum delay, before any hold repair.

Not run: clock tree, hold repair and routing. The layout picture
(``placed.png``) is from r03, with registers coloured by unit and the rest
of the logic grey.
