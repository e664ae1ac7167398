r09 Header macros west of the south gap (reverted)
=================================================

r08's second-worst path ran from the walker's header bank select to
``walker.first`` over about 150 um, because the floorplan script placed the
header pair at the east end of the south macro row. The plan's sketch puts
the headers west of the centre gap, beside the walker, so r09 moved them
there and pushed the east descriptor pairs to keep the 30 um gap. Nothing
else changed.

::

   wns max -169.2
   tns max -345.2

   -169.2 walker.read_bank[0]  walker.d_bad
    -46.1 walker.read_bank[0]  walker.d_offset[15]

The header path disappeared, but the descriptor path took its place: the
eight descriptor banks' outputs are selected and decoded in the same cycle
(the validity test that sets ``d_bad``), and the move stretched the row's
east half away from the walker. About 550 ps of the 1,099 ps arrival is
wire buffering.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - WNS (ps)
     - -22.7
     - -169.2
   * - TNS (ps)
     - -105.2
     - -345.2

The floorplan change was reverted. Both paths are a macro read followed by a
wide select across a 230 um row in one cycle, so the fix belongs in the RTL:
register the selected descriptor and header words before they are decoded.
That adds a cycle to the pointer-chase loop but none to the one-field-a-cycle
stream of scalars. It has not been made yet.
