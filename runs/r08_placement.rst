r08 Placed timing after the throughput fix
==========================================

The throughput fix (r07) let ``m_axi_wready`` reach the ring's burst-start
register enables through the read scheduling. Placed at SS, that RTL missed
by 141.2 ps on exactly those paths:

::

   -141.2 m_axi_wready  ring.send_high[46]
   -140.5 m_axi_wready  ring.send_high[43]

The ring's write-data buffer grew from two entries to three, so a ring read
no longer credits the W beat that leaves in the same cycle. The bench
figures did not change (955, 30,853 and 31,348). r08 (commit cbf6c52):

::

   wns max -22.7
   tns max -105.2
   worst slack min -3.7

   -22.7 fetch.route_read[0]   m_axi_rready
   -22.4 walker.header_bank    walker.first[0]
   -21.3 walker.header_bank    walker.q_hold[0]

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r08
   * - Cells
     - 63,757
     - 64,977
   * - Standard-cell area after scan (um2)
     - 9,249
     - 9,420
   * - Die (um)
     - 250.1 x 168.5
     - 251.9 x 168.5
   * - WNS (ps)
     - -21.0
     - -22.7
   * - TNS (ps)
     - -376.1
     - -105.2

The layout picture shows the placer packing the logic into the west
two-thirds of the core, while the header macros stand at the east end of the
south row, about 150 um from the walker's registers. That distance is the
header path above. Moving the header pair beside the walker, west of the
south gap, is the next floorplan change. ``m_axi_rready`` is decoded from
the read-route counter against a 450 ps output budget and should come
straight from a register. Neither change has been made or run.

Not run: clock tree, hold repair, routing. The SLVT share at synthesis is
10.9% of cells.
