Cygnus-SER integration notes
============================

Cygnus-SER is delivered to the chip's top level as one hard block,
``cygnus_ser``, in ASAP7. The chip places it eight times, once for each
engine, and every copy is identical. The block holds its 16 SRAMs and uses
M1 to M7. Figures in these notes were measured on the views of run r19 (first
stepping) and run r20 (second stepping) unless another run is named.

Outline and pins
----------------

The die is 253.368 x 169.560 um (42,961 um2) with the origin at its
lower-left corner, and the abstract has the same size. The core,
252.288 x 168.480 um, is inset 0.54 um from the die on every side. The
outline is frozen with the RTL. Every signal pin is a 0.024 x 0.084 um shape
that touches the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - North
     - M5
     - 672
     - ``m_axi_*``
   * - West
     - M4
     - 260
     - ``job_*``, ``cpl_*``
   * - South
     - M5
     - 107
     - ``reg_*``, ``core_clk``, ``cfg_clk``, both resets, ``scan_*``,
       ``test_mode``
   * - East
     -
     - 0
     -

The pin order file gives the exact position of each pin. It has one line per
pin with the edge, the order along that edge, the pin name, the layer and the
pin centre in um. Pins are numbered from west to east on the north and south
edges and from south to north on the west edge. The order comes from pin
placement after global placement (``place_pins``) within a region for each
interface, and the AXI bits are not in bus order along the north edge. The
top should therefore route from this file rather than from the port list.

The abstract blocks M1 to M7 over the full height of the die and from the
west edge to the core's east edge at x = 252.828 um, and the top can route
over it on M8 and above. The 0.54 um strip along the east edge holds no
shape of the block and is left open. No shape runs past the outline. The
supply rails, straps and via stacks end at least 0.517 um inside the die
edge, so a neighbour placed flush against any edge meets only the signal
pins.

Clocks and resets
-----------------

``core_clk`` is the host fabric's 1.0 GHz clock, and ``cfg_clk`` is the
100 MHz configuration clock, asynchronous to it. Both enter on the south
edge. ``core_rst_n`` and ``cfg_rst_n`` are asynchronous, asserted low, and
must stay asserted for the minimum lengths below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles and 16 ``core_clk`` cycles

``core_rst_n`` is also the reset of the block's two AXI interfaces, so the
fabric switch must reset its side of both interfaces with it. Outstanding
transactions are dropped at both ends, and the job in flight gets no
completion. The job queue manager must treat that job as lost.

The block contains its own clock trees. The top's tree must balance its
registers against the insertion delay that the Liberty views give from each
clock pin. That delay is measured with an ideal edge at the pin, because the
top drives the pin from its own tree. The minimum is the earlier of the
rising and falling paths, and the maximum the later.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Stepping
     - SS, min / max
     - TT, min / max
     - FF, min / max
   * - ``core_clk``
     - first (r19)
     - 260.1 / 422.1 ps
     - 189.7 / 319.4 ps
     - 149.7 / 264.9 ps
   * - ``core_clk``
     - second (r20)
     - 260.2 / 423.1 ps
     - 189.8 / 320.3 ps
     - 149.8 / 265.6 ps
   * - ``cfg_clk``
     - first (r19)
     - 74.7 / 94.9 ps
     - 57.8 / 74.8 ps
     - 49.2 / 65.1 ps
   * - ``cfg_clk``
     - second (r20)
     - 74.5 / 94.8 ps
     - 57.7 / 74.7 ps
     - 49.1 / 65.0 ps

AXI constants
-------------

The AXI fields that the block holds constant are not ports. The fabric side
must tie them as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``ARID``, ``AWID``, ``WID`` (if present)
     - 0
   * - ``ARSIZE``, ``AWSIZE``
     - 5 (32 bytes)
   * - ``ARBURST``, ``AWBURST``
     - 1 (INCR)
   * - ``ARCACHE``, ``AWCACHE``
     - 4'b0011
   * - ``ARPROT``, ``AWPROT``
     - 3'b000
   * - ``ARLOCK``, ``AWLOCK``, ``ARQOS``, ``AWQOS``, ``ARREGION``,
       ``AWREGION``
     - 0

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers. The
top owns the rest of each cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay in ``func``
   * - ``m_axi_*``
     - north
     - ``core_clk``
     - 450 ps
   * - ``job_*``, ``cpl_*``
     - west
     - ``core_clk``
     - 400 ps
   * - ``reg_*``
     - south
     - ``cfg_clk``
     - 5 ns
   * - ``scan_*`` (``shift``)
     - south
     - both, 10 ns
     - 5 ns

Every input is specified with a ``BUFx2_ASAP7_75t_R`` driver, and every
output with a 5 fF load.

Scan and test
-------------

``scan_en`` and ``test_mode`` must be tied low in functional operation.
Nine chains run from ``scan_in[k]`` to ``scan_out[k]``: eight on
``core_clk`` and one (bit 8) on ``cfg_clk``. The scan flops have an
inverting output, so data inverts at each stage.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide at a pitch of
2.16 um per rail. The ``VSS`` straps are centred at
x = 1.476 um + k x 2.16 um (117 straps, the last at 252.036 um), and each
``VDD`` strap stands 1.08 um east of a ``VSS`` strap (116 straps, the last at
250.956 um). The straps run from y = 0.531 um to 169.029 um, 0.531 um inside
the south and north edges.

The block's static IR figures assume that the chip's M8 straps cross the M7
straps every 43.2 um, with ``VDD`` at y = 21.6 um + k x 43.2 um and ``VSS``
21.6 um above each. Inside the die that gives four ``VDD`` rows (21.6, 64.8,
108.0 and 151.2 um) and three ``VSS`` rows (43.2, 86.4 and 129.6 um). Each
rail is fed only where an M8 strap of its own net crosses one of its M7
straps, which gives 464 ``VDD`` and 351 ``VSS`` feed points. The chip's grid
is assumed to hold the M8 straps at the nominal supply. Any drop of the
chip's grid above M8 adds to the block's figure, and the two together must
stay within the chip's budget.

IR budget
~~~~~~~~~

The chip's static IR budget is 3% per rail. The block takes 2% of it
(14 mV at 0.7 V), measured from the M8 crossings above, and leaves 1%
(7 mV) for the chip's M8 and M9 straps and bumps down to those crossings.
The plan's Power grid section derives the block's grid for that share.
``signoff`` judges the block alone against the full 3%, so a figure between
2% and 3% passes its check but leaves the chip less than its share.

``signoff`` gives the following drops from the feed points above. Both
steppings are inside the block's 2%, with 1.3 mV to spare on ``VSS``. The
worst point of each rail lies near the north edge at x = 150 um, above the
rail's highest feed row.

.. list-table::
   :header-rows: 1

   * - Rail
     - First stepping (r19)
     - Second stepping (r20)
   * - ``VDD``
     - 1.60% (11.2 mV)
     - 1.60% (11.2 mV)
   * - ``VSS``
     - 1.82% (12.7 mV)
     - 1.81% (12.7 mV)

Views
-----

Every view is built from the routed and filled database with ``make views``,
which builds both steppings. Note that it builds a missing final database
first, and the second stepping's takes three incremental routes of about
40 minutes and 30 GB each. ``make views-base`` and ``make views-eco``
build one each, and another final folder can be given on the command line
(for example ``VIEW_FINAL_cygnus_ser=FOLDER``). The views are not
committed. Those of the first stepping are placed in
``build/views/cygnus_ser`` and those of the second in
``build/views/cygnus_ser_eco``, and each file name starts with the
stepping's name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``.odb``, ``.gds``
     - Routed database and layout
     - Copied from the final stage
   * - ``.lef``
     - Abstract with outline, pins and blockages on M1 to M7
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of ``func`` at each corner
     - ``write_timing_model``
   * - ``.v``
     - Final netlist
     - ``write_verilog``
   * - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics
     - ``extract_parasitics`` with the kit's RCX rules
   * - ``_func.sdc``, ``_shift.sdc``
     - The flow's constraints of each mode
     - Copies
   * - ``.pins``
     - Pin order
     - A query of the database
   * - ``check.rpt``
     - Results of the checks below
     - The view check

Each Liberty view is written in a session that has only its own corner
loaded, with that corner's parasitics read. We keep the sessions apart
because with several corners loaded, every model takes the slow corner's
clock-to-output. The constraints are the ``func`` SDC with no driving cell
on the clock ports. Otherwise the model would count the port's BUFx2 into
every arc, which on r15 added up to 95.7 ps at SS to each clock-to-output
arc. That figure was not measured again on r19. The kit's extraction rules
hold one RC model, so the three SPEF files are the same extraction.

Note the following limits of the Liberty views:

- They time ``func`` only. ``scan_en`` and ``test_mode`` have no arcs, and
  neither do the outputs that are constant or the two unread bits
  ``reg_addr[1:0]``.
- The data inputs keep the BUFx2 driver of the constraints, which is counted
  in their setup and hold arcs. We wrote a second SS model of r19 from the
  same SDC with no driving cell on any input and compared each arc's worst
  table entry. Without the driver, setup fell by a median of 15.6 ps (at most
  48.4 ps) over 455 arcs and hold rose by a median of 12.5 ps (at most
  38.7 ps) over 453 arcs. The top should therefore allow that much hold
  margin at the block's inputs.
- The supply pins appear as plain inputs without ``pg_pin`` groups.

The views target fails if any check fails. The checks are:

- every netlist port appears exactly once in the pin order file, on an edge,
  in order along it, and as a pin of the abstract and of each Liberty view;
- the abstract's size equals the die and it has ``VDD``, ``VSS`` and
  blockages;
- each Liberty view has the same arcs, and every clock-to-output arc is
  faster at FF than at TT and at TT than at SS;
- each SPEF names the design, and every driver with a load is annotated.

On r19 and r20 all checks passed. The 252 drivers that r19's SPEF leaves
unannotated have no load: 221 dummy clock loads, 27 logic cells whose
outputs are not read, two data outputs of a frame stack SRAM and the two
unread ``reg_addr`` bits. The views of r20 also leave 252 drivers without a
load unannotated, which were not sorted by kind.

.. list-table::
   :header-rows: 1

   * - Arc, from the clock pin (r19)
     - SS
     - TT
     - FF
   * - ``job_ready`` clock-to-output at 5 fF
     - 845.1 ps
     - 631.1 ps
     - 511.9 ps
   * - ``m_axi_arvalid`` clock-to-output at 5 fF
     - 652.6 ps
     - 472.0 ps
     - 372.7 ps
   * - ``reg_ack`` clock-to-output at 5 fF
     - 248.9 ps
     - 174.1 ps
     - 132.9 ps
   * - ``m_axi_rdata[0]`` setup
     - -118.8 ps
     - -105.3 ps
     - -97.0 ps
   * - ``m_axi_rdata[0]`` hold
     - 231.6 ps
     - 185.4 ps
     - 161.9 ps
   * - ``job_valid`` hold
     - 179.4 ps
     - 157.4 ps
     - 145.7 ps

Each figure is the worse of the rising and falling values. The
clock-to-output figures include the block's clock insertion, which is why
they are far above a flop's own delay.

In the release run r23, ``make views-base`` took 4 min 22 s in one job
beside the second stepping's route (44 s for the extraction and about a
minute for each Liberty view), and ``make views`` then built the second stepping's in 3 min 30 s, alone.
The views of r15 took about four minutes in one job and two minutes with
``make -j3``.

Steppings
---------

The second stepping is an ECO on the routed database of the first. It has
the same RTL, outline, pins and clock tree, so the abstract and the pin
order do not change. Its own limits are tighter.

.. list-table::
   :header-rows: 1

   * - Item
     - First stepping
     - Second stepping
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum data transition
     - 100 ps
     - 75 ps
   * - Instances added by the ECO
     -
     - at most 2%
   * - Instances moved by the ECO
     -
     - at most 5%
   * - Constraints
     - the flow's ``func`` and ``shift`` SDC
     - the ECO's own ``func`` and ``shift`` SDC

Both steppings take their views from the same recipe. For the second
stepping the top takes new Liberty, SPEF, netlist and GDS files. The
abstract and the pin order file of r20 equal those of r19 line for line,
apart from the line that names the source database.

In run r20 the second stepping swapped the Vt of 64 cells and added 32
buffers (0.039% of the instances) on data nets, and no cell of the first
stepping moved. The buffers were added in three rounds, each followed by an
incremental route of the nets that the round changed or added (43, 6 and 3
nets). ``signoff`` counts 264 nets rerouted against the first stepping.

The clock tree paths of the two steppings differ by at most 1.0 ps (the
table in Clocks and resets). At SS, 1,398 of the 1,426 arcs of the Liberty
views differ by at most 2 ps. The largest changes are in ``cpl_data[33]``,
whose clock-to-output is 33.3 ps faster, and in ``m_axi_rdata[89]``, with
12.5 ps less setup and 12.5 ps more hold. The top must therefore time the
second stepping with its own Liberty views.
