Cygnus-SER integration notes
============================

Cygnus-SER is delivered to the chip's top level as one hard block,
``cygnus_ser``, in ASAP7. The chip places it eight times, once for each
engine, and every copy is identical. The block holds its 16 SRAMs and uses
M1 to M7. The outline, the pins and the view corrections below are those of
the first stepping of RTL cab746f (run r35, views by ``make views-base``).
Unless another run is named, the other figures were measured on the views
of run r19 (first stepping) and run r20 (second stepping) of an earlier RTL,
and are to be taken again from the new layouts before a top relies on them.

Outline and pins
----------------

The die is 255.096 x 169.560 um (43,254 um2) with the origin at its
lower-left corner, and the abstract has the same size. The core,
254.016 x 168.480 um, is inset 0.54 um from the die on every side. The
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
west edge to the core's east edge at x = 254.556 um, and the top can route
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

The block's 30 ps of setup uncertainty allows 10 ps of period jitter on
``core_clk`` at the block's pin. The rest is the jitter that the supply adds
on the block's own tree (the plan, Clock uncertainty).

``core_rst_n`` is also the reset of the block's two AXI interfaces, so the
fabric switch must reset its side of both interfaces with it. Outstanding
transactions are dropped at both ends, and the job in flight gets no
completion. The job queue manager must treat that job as lost.

The block contains its own clock trees. The Liberty views give the spread of
their insertion delay from each clock pin, measured with an ideal edge at the
pin, because the top drives the pin from its own tree. The minimum is the
earlier of the rising and falling paths, and the maximum the later. The top
does not balance its registers to either end of this spread but to the mean
register arrival, as Clock arrival and alignment describes. The views of run
r23 give the same figures as those of r19 and r20.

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
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``core_clk``
     - 500 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``cfg_clk``
     - 5 ns
   * - ``scan_*`` (``shift``)
     - south
     - both, 10 ns
     - 5 ns

The minimum input and output delays are 0 ps. Every input is specified with
a ``BUFx2_ASAP7_75t_R`` driver, and every output with a 5 fF load.

Clock arrival and alignment
---------------------------

The constraints of both steppings refer every port delay to the mean clock
arrival at the block's registers (``at_mean_arrival``). ``signoff help
timing`` states only that the budgets count from "the mean clock arrival at
the registers". We measured what that mean is on the routed databases of run
r23, with the sign-off SPEF and one corner a session. It is the mean, over
every register clock pin of the clock, of the midpoint between the early and
the late arrival at the register's active edge, with the constraints' BUFx2
at the clock port and their 5% derates. The SRAMs' clock pins and the clock
gates are not in it. That is 12,425 registers for ``core_clk`` and 123 for
``cfg_clk``, in both steppings. ``mean_clock_arrival`` gave the same figure
as the ``clock_arrival`` figures of ``signoff``'s report of run r23, to
0.01 ps at every corner.

The top drives the pin from its own tree, so the figure that the top adds to
its arrival at the pin is the same mean measured from the pin with an ideal
edge, as the Liberty views are. The BUFx2 of the constraints adds 8.5 ps at
SS, about half of it at the pin and half in the slower edge. The means in
``func`` are as follows (run r23).

.. list-table::
   :header-rows: 1

   * - Clock
     - Stepping
     - Measured
     - SS
     - TT
     - FF
   * - ``core_clk``
     - first
     - with the BUFx2, as the SDC
     - 365.8 ps
     - 276.1 ps
     - 227.7 ps
   * - ``core_clk``
     - first
     - from the pin
     - 357.2 ps
     - 270.4 ps
     - 223.8 ps
   * - ``core_clk``
     - first
     - late and derated, as ``make figures``
     - 392.9 ps
     - 295.9 ps
     - 243.6 ps
   * - ``core_clk``
     - second
     - with the BUFx2, as the SDC
     - 365.1 ps
     - 275.3 ps
     - 226.8 ps
   * - ``core_clk``
     - second
     - from the pin
     - 356.5 ps
     - 269.6 ps
     - 222.9 ps
   * - ``core_clk``
     - second
     - late and derated, as ``make figures``
     - 392.1 ps
     - 295.0 ps
     - 242.5 ps
   * - ``cfg_clk``
     - first
     - with the BUFx2, as the SDC
     - 90.3 ps
     - 69.9 ps
     - 59.4 ps
   * - ``cfg_clk``
     - first
     - from the pin
     - 81.8 ps
     - 64.3 ps
     - 55.5 ps
   * - ``cfg_clk``
     - first
     - late and derated, as ``make figures``
     - 98.3 ps
     - 75.7 ps
     - 64.2 ps
   * - ``cfg_clk``
     - second
     - with the BUFx2, as the SDC
     - 90.2 ps
     - 69.8 ps
     - 59.3 ps
   * - ``cfg_clk``
     - second
     - from the pin
     - 81.7 ps
     - 64.2 ps
     - 55.4 ps
   * - ``cfg_clk``
     - second
     - late and derated, as ``make figures``
     - 98.1 ps
     - 75.6 ps
     - 64.1 ps

The first and the third row of each clock and stepping are taken over the
same registers: the first takes the midpoint of each register's early and
late arrival, and the third, which ``make figures`` reports, the late
arrival alone. The first stepping's 365.8 and 392.9 ps at SS equal the
figures of run r19. The other figures were not recorded for r19 and r20. Taken over the port registers
alone (the 3,762 ``core_clk`` and 116 ``cfg_clk`` registers that a port
reaches through logic), the mean is at most 1.0 ps lower at any corner, so
the choice between all registers and port registers hardly moves the
reference.

Note that the SDC does not count from the mean itself. ``at_mean_arrival``
names the register nearest the mean at every corner
(``shifter.staged_data[131]`` at SS in the first stepping), and the timer
counts a ``-max`` delay from that register's late arrival and a ``-min``
delay from its early arrival, 27.0 ps after and before the mean at SS and
16.3 ps at FF (27.1 and 16.0 ps in the second stepping). Sign-off therefore timed the inputs that much harder than the
mean and the outputs that much easier. The flat timing below counts from the
mean itself.

Alignment rule
~~~~~~~~~~~~~~

The top must clock the fabric's registers on each interface at its own
arrival at the block's clock pin plus the mean from the pin in the table
above, at every corner, and count the port budgets from that edge. For
example, at SS in the first stepping, a ``core_clk`` edge that reaches the
block's pin at time T must reach the fabric's AXI and job registers at
T + 357.2 ps, and an AXI input may then reach the block's pin 450 ps after
T + 357.2 ps.

The fabric's edge may stray from that point by the window below before a
port path of the routed block fails. Each limit is the worst port slack with
the budgets counted from the mean, 5% derates and the block's uncertainties
(30 ps setup, 5 ps hold in the first stepping and 10 ps in the second),
taken from the flat timing below. An edge that is late takes slack from the
input setup and output hold checks, and an early one from input hold and
output setup. Skew among the fabric's own registers must come out of the
window too. The window of run r23 is as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Stepping
     - SS, early / late
     - FF, early / late
   * - ``core_clk``
     - first
     - 13.3 / 50.9 ps
     - 30.7 / 37.6 ps
   * - ``core_clk``
     - second
     - 13.7 / 51.3 ps
     - 26.6 / 32.9 ps
   * - ``cfg_clk``
     - first
     - 43.1 / 107.7 ps
     - 21.0 / 47.7 ps
   * - ``cfg_clk``
     - second
     - 38.1 / 102.8 ps
     - 16.1 / 42.7 ps

The narrow early limit of ``core_clk`` at SS is the output setup of
``scan_out[0]`` with its 500 ps budget. Without the scan ports it is 44.9 ps
(``job_ready``) in the first stepping and 43.0 ps in the second. The late
limit of ``core_clk`` at SS is the setup of ``m_axi_wready``, and the other
late limits are the hold of ``m_axi_wdata[60]`` and ``reg_rdata[13]``. The
other early limits are the hold of ``job_data[106]`` (first stepping, FF),
``scan_in[7]`` (second stepping, FF) and ``reg_wdata`` (``cfg_clk``).

A top balanced to the maximum of the Liberty views (422.1 ps at SS) would
clock the fabric 64.9 ps after the mean, beyond the window, and leave
``m_axi_wready`` with -14.0 ps of setup. A top balanced to the minimum
(260.1 ps, an SRAM clock pin) would clock it 97.2 ps early and fail the
output setup of ``job_ready`` by 52.3 ps and of ``scan_out[0]`` by
83.9 ps. We have no top-level run at TT, and its means are given for the
top's typical analysis only.

Top-level timing
~~~~~~~~~~~~~~~~

``make top-timing`` (``checks/top/top_timing.sh``) times each stepping's SS
and FF views in two sessions. The first (``checks/top/block_timing.tcl``,
OpenROAD) reads the routed database, the SPEF and the ``func`` SDC of the
view folder, with the clock ports undriven as the views were written. It
measures the mean register arrival of each clock from the pin
(``mean_clock_arrival``) and the underated latency of every clock sink. It
then replaces the block's port delays by the budgets of Port budgets, on
virtual clocks whose latency is that mean, and takes the worst slack of each
port group with the sign-off derates and uncertainties. This is the routed
block's own slack under the budgets. The second session
(``checks/top/top_timing.tcl``, ``sta``) times a small top netlist,
``cygnus_top``, whose ports are the block's pins, on the stepping's Liberty
view, with the same budgets on virtual clocks at the measured mean,
tightened by the view corrections below. The inputs get no driving cell,
because the views' setup and hold arcs already count the BUFx2.

The run stops on a missing view, on a view whose clock tree paths differ
from the database's underated latency by more than 0.01 ps (a view of
another database), on an unconstrained endpoint other than the two resets
and the 64 outputs that the block holds constant, and on an unparsed report.
A group fails on a negative slack, and where the top sees more than 1 ps more
slack than the routed block. It was seen to fail on a budget 100 ps too
large (``m_axi_wready``, -53.1 ps at SS), on the second stepping's SS view in
the first stepping's folder (insertion 259.93 / 422.02 ps against 259.80 /
421.87 ps), and without corrections, where all 40 checks of each stepping
failed as optimistic.

View corrections
^^^^^^^^^^^^^^^^

The Liberty views are optimistic at the ports. ``write_timing_model`` sets
the constraints' derates aside while it writes the model, so the arcs carry
no derate, and each output has only its late clock-to-output arc, which the
timer takes for hold as well. Without corrections the views gave up to
36.0 ps more setup slack and 56.5 ps more hold slack at SS than the routed
block, and 21.7 and 30.2 ps at FF, the most on the outputs' hold (runs r24
and r25, the two steppings within 0.2 ps of each other except the job
inputs' setup, 28.7 ps against 22.1 ps). On run r35's first stepping of RTL
cab746f they gave up to 38.7 ps more setup slack and 56.8 ps more hold slack
at SS, and 24.6 and 31.5 ps at FF, and the release 1.1 corrections left four
input groups 4.6 to 6.1 ps more optimistic than the block. On the second
stepping of RTL cab746f (run r37, measured before its load split stage, which
changed one input's hold buffer chain) every group's difference was
within 0.2 ps of the first stepping's, and the job inputs' setup at FF, at
22.1 ps against 21.9 ps, takes its correction from 25 to 26 ps. A top that times
the block from its views must therefore tighten each group's budgets by the
correction below: add the setup correction to the ``-max`` delay and take the
hold correction from the ``-min`` delay, for inputs and outputs alike. Each
correction is the largest difference seen in runs r24, r25, r35 and r37,
rounded up, plus 3 ps. ``make top-timing`` applies
them (``checks/top/view_corrections.tcl``) and holds the corrected top to
the routed block.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``m_axi_*`` inputs
     - 41 ps
     - 30 ps
     - 27 ps
     - 20 ps
   * - ``m_axi_*`` outputs
     - 29 ps
     - 57 ps
     - 19 ps
     - 33 ps
   * - ``job_*``, ``cpl_*`` inputs
     - 41 ps
     - 32 ps
     - 26 ps
     - 21 ps
   * - ``job_*``, ``cpl_*`` outputs
     - 42 ps
     - 60 ps
     - 28 ps
     - 35 ps
   * - ``reg_*`` inputs
     - 31 ps
     - 10 ps
     - 19 ps
     - 8 ps
   * - ``reg_*`` outputs
     - 10 ps
     - 33 ps
     - 8 ps
     - 19 ps
   * - ``scan_*[7:0]`` inputs
     - 37 ps
     - 29 ps
     - 20 ps
     - 20 ps
   * - ``scan_*[7:0]`` outputs
     - 37 ps
     - 60 ps
     - 24 ps
     - 35 ps
   * - ``scan_*[8]`` inputs
     - 13 ps
     - 13 ps
     - 9 ps
     - 9 ps
   * - ``scan_*[8]`` outputs
     - 11 ps
     - 36 ps
     - 8 ps
     - 20 ps

With the corrections, every group meets setup and hold at SS and FF in both
steppings, and the top sees between 3.0 and 9.9 ps less slack than the
routed block. The tables give the worst slack of each group from the
corrected top and, in parentheses, from the routed block (``make
top-timing``, views of runs r24 and r25). The means it measured are
356.45 ps (``core_clk``) and 82.62 ps (``cfg_clk``) at SS in the first
stepping.

.. list-table::
   :header-rows: 1

   * - First stepping (r24)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``m_axi_*`` inputs
     - 46.9 (50.9) ps
     - 70.1 (74.0) ps
     - 270.3 (274.2) ps
     - 31.0 (34.6) ps
   * - ``m_axi_*`` outputs
     - 191.1 (194.9) ps
     - 80.9 (84.4) ps
     - 350.0 (353.9) ps
     - 34.6 (38.2) ps
   * - ``job_*``, ``cpl_*`` inputs
     - 257.7 (261.0) ps
     - 87.3 (90.7) ps
     - 399.5 (402.8) ps
     - 29.7 (33.5) ps
   * - ``job_*``, ``cpl_*`` outputs
     - 49.2 (53.0) ps
     - 104.1 (108.0) ps
     - 262.1 (265.4) ps
     - 46.0 (49.1) ps
   * - ``reg_*`` inputs
     - 4,434.3 (4,437.3) ps
     - 40.6 (43.7) ps
     - 4,690.0 (4,693.9) ps
     - 18.1 (21.8) ps
   * - ``reg_*`` outputs
     - 4,754.5 (4,757.7) ps
     - 107.8 (110.9) ps
     - 4,862.0 (4,865.8) ps
     - 47.4 (50.5) ps
   * - ``scan_*[7:0]`` inputs
     - 221.2 (224.7) ps
     - 78.7 (82.2) ps
     - 323.9 (327.7) ps
     - 28.1 (32.0) ps
   * - ``scan_*[7:0]`` outputs
     - 10.1 (13.7) ps
     - 102.3 (105.8) ps
     - 224.2 (227.3) ps
     - 45.2 (49.0) ps
   * - ``scan_*[8]`` inputs
     - 4,828.4 (4,831.9) ps
     - 73.7 (77.1) ps
     - 4,899.0 (4,902.8) ps
     - 25.4 (28.9) ps
   * - ``scan_*[8]`` outputs
     - 4,778.1 (4,781.5) ps
     - 136.3 (139.5) ps
     - 4,873.6 (4,876.7) ps
     - 63.9 (67.4) ps

.. list-table::
   :header-rows: 1

   * - Second stepping (r25)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``m_axi_*`` inputs
     - 46.9 (50.9) ps
     - 65.6 (69.5) ps
     - 270.2 (274.2) ps
     - 26.4 (30.0) ps
   * - ``m_axi_*`` outputs
     - 190.1 (193.9) ps
     - 75.8 (79.4) ps
     - 349.1 (353.0) ps
     - 29.5 (33.3) ps
   * - ``job_*``, ``cpl_*`` inputs
     - 257.5 (267.4) ps
     - 81.1 (84.5) ps
     - 399.5 (402.8) ps
     - 23.2 (27.0) ps
   * - ``job_*``, ``cpl_*`` outputs
     - 48.1 (51.9) ps
     - 98.8 (102.8) ps
     - 261.1 (264.4) ps
     - 40.7 (44.0) ps
   * - ``reg_*`` inputs
     - 4,434.3 (4,437.3) ps
     - 35.8 (39.0) ps
     - 4,690.0 (4,693.9) ps
     - 13.3 (17.2) ps
   * - ``reg_*`` outputs
     - 4,754.7 (4,757.9) ps
     - 103.0 (106.2) ps
     - 4,862.2 (4,866.1) ps
     - 42.6 (45.8) ps
   * - ``scan_*[7:0]`` inputs
     - 221.3 (224.8) ps
     - 73.8 (77.4) ps
     - 324.0 (328.0) ps
     - 23.5 (27.4) ps
   * - ``scan_*[7:0]`` outputs
     - 10.2 (13.9) ps
     - 97.2 (100.8) ps
     - 224.4 (227.5) ps
     - 40.0 (44.0) ps
   * - ``scan_*[8]`` inputs
     - 4,828.7 (4,832.3) ps
     - 68.5 (71.9) ps
     - 4,899.4 (4,903.2) ps
     - 20.1 (23.7) ps
   * - ``scan_*[8]`` outputs
     - 4,778.0 (4,781.5) ps
     - 131.4 (134.8) ps
     - 4,873.6 (4,876.8) ps
     - 58.9 (62.6) ps

Insertion figures
~~~~~~~~~~~~~~~~~

Three figures of the first stepping's ``core_clk`` insertion at SS are in
use, and they measure different things:

- 365.8 ps by ``signoff`` is the ``clock_latency_ns`` figure of its report,
  the same as its ``clock_arrival_core_clk_func_SS_ns``. It is the mean of
  the table above and is not among the figures that ``signoff run
  --record`` keeps.
- 392.9 ps by ``make figures`` is the mean of the late, derated arrival over
  the same 12,425 registers, with the BUFx2.
- 260.1 to 422.1 ps in the Liberty view are the earliest and the latest
  arrival at any clock pin, SRAMs included, from the pin with an ideal edge
  and without derates, over rising and falling edges.

We took each difference apart in the sessions above (run r23, where 365.8
and 392.9 ps equal r19's), with the derates set to 1.0 or the BUFx2 left off
the clock port in turn. Each row below changes one thing and gives the
figure that results.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at SS, first stepping
     - Change
     - Result
   * - Mean of the midpoints, with the BUFx2 and derates (``signoff``)
     -
     - 365.8 ps
   * - No derate
     - -0.4 ps
     - 365.3 ps
   * - The late arrival in place of the midpoint, which the kit's pin
       capacitance ranges alone move
     - +8.8 ps
     - 374.2 ps
   * - The 5% late derate (``make figures``)
     - +18.7 ps
     - 392.9 ps
   * - No BUFx2 at the clock pin
     - -9.7 ps
     - 383.2 ps
   * - No derate, as in the views
     - -18.2 ps
     - 365.0 ps
   * - The latest register (``regs.hold_synchronizer.stage2``) in place of
       the mean
     - +39.6 ps
     - 404.6 ps
   * - Its falling edge in place of the rising one (Liberty maximum)
     - +17.5 ps
     - 422.1 ps
   * - Mean of the midpoints, with the BUFx2 and derates (``signoff``)
     -
     - 365.8 ps
   * - No BUFx2 at the clock pin
     - -8.5 ps
     - 357.2 ps
   * - No derate
     - -0.4 ps
     - 356.8 ps
   * - The early arrival in place of the midpoint
     - -8.1 ps
     - 348.7 ps
   * - The earliest register (``shifter.stream_count[13]``) in place of the
       mean
     - -32.2 ps
     - 316.5 ps
   * - An SRAM clock pin (``ring.ring3.macro``) in place of a register
       (Liberty minimum)
     - -56.4 ps
     - 260.1 ps

Even with no derate the early and the late arrival differ by 17.7 ps on
average, because the kit's cells give each input a capacitance range and the
timer loads early paths with the lower end. Every register of the block is
clocked on the rising edge, so the falling figure of the Liberty maximum
belongs to no active edge.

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

These drops are estimates. The current that they rest on adds the
specification's macro powers (4 mW per ``fakeram_256x128``, 2.5 mW per
``fakeram_256x64`` and 1.5 mW per other SRAM) to the power of the SRAMs'
Liberty models, as the next section explains.

SRAM estimates
--------------

The kit's SRAM macros have one abstract, typical view, which is read at
every corner, and no drawn layout. Every figure that rests on them is
therefore an estimate. Their timing carries a 10% derate in the
constraints. The following figures rest on them (run r23 unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - First stepping
     - Second stepping
   * - Setup at SS into an SRAM (``frames.high_ram``, from ``walker.state[0]``)
     - +54.0 ps
     - +52.2 ps
   * - Setup at SS out of an SRAM (``walker.descriptor_bank[1]`` to ``walker.d_bad``)
     - +24.2 ps
     - +24.1 ps
   * - Hold at FF into an SRAM (``ring.ring0``, from ``shifter.beat_bytes[41]``)
     - +35.2 ps
     - +30.2 ps
   * - Hold at FF out of an SRAM (``ring.ring2`` to ``ring.fifo_data0[118]``)
     - +142.3 ps
     - +139.0 ps
   * - Power in the load window, TT
     - 115.8 mW
     - 115.8 mW
   * - The SRAMs' share of it
     - 87.6 mW (75.6%)
     - 87.6 mW (75.6%)
   * - Static IR drop, ``VDD`` / ``VSS`` (IR budget, runs r19 and r20)
     - 1.60% / 1.82%
     - 1.60% / 1.81%
   * - Minimum ``core_clk`` insertion of the Liberty view, SS
     - 260.1 ps
     - 260.2 ps

The slacks come from ``signoff``'s timing sessions of run r23 with the
``func`` constraints, and we confirmed them in sessions of our own on the
same databases and SPEF. The load-window power equals that of r19 and r20.
Of the SRAMs' share, 45.6 mW is the power of their Liberty models and
42.0 mW the specification's macro powers, which ``signoff`` adds to every
instance. The minimum insertion is the arrival at an SRAM's clock pin,
which depends on the pin capacitance of the model.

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
     - Timing model of ``func`` at each corner, without derate (see View
       corrections)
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
- The arcs carry no derate, and each output has only its late
  clock-to-output arc, which a timer also takes for hold (see Top-level
  timing for what that is worth).
- No arc passes through an SRAM. In both steppings of run r23, no input port
  reaches an SRAM pin through logic, and no SRAM output reaches an output
  port. We traced the fanout of each input port and the fanin of each output
  port, and from the other side the fanin of all 1,374 SRAM input pins and
  the fanout of all 1,216 SRAM output pins. The 455 inputs with arcs end at
  flops, at 13 clock-gate enables and at four logic-gate pins behind the
  resets and ``m_axi_awready``, and the 514 outputs with arcs are driven
  from flops only. The SRAMs enter the views only through the clock tree:
  the minimum insertion of ``core_clk`` is the clock pin of
  ``ring.ring3.macro``.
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

Outcomes of the first stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stepping's flow does not always give the same database. Its clock
repair stage ends with ``optimize_mirroring``, which breaks ties of equal
wire length in an order set by the memory addresses of the nets that the
stage makes, and those addresses change from session to session (run r26).
Two outcomes have been built and signed off, and run r26 made two more at
that stage, with one flop mirrored as well. They differ in the orientation
of two chain buffers of ``ring.ring2.macro``, and every later stage differs
from there on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 and r23 (release 1.0)
     - r24
   * - Setup at SS
     - +10.0 ps
     - +10.1 ps
   * - Hold at FF
     - +10.1 ps
     - +10.0 ps
   * - Wire length
     - 601,709 um
     - 600,780 um
   * - ``core_clk`` arrival at SS (``signoff``)
     - 365.8 ps
     - 364.9 ps
   * - Port register skew
     - 39.8 ps
     - 40.2 ps
   * - Power in the load window, TT
     - 115.8 mW
     - 115.8 mW
   * - ``core_clk`` insertion in the SS view
     - 260.07 to 422.14 ps
     - 259.80 to 421.87 ps
   * - ``core_clk`` mean from the pin at SS
     - 357.2 ps
     - 356.5 ps

The top receives one database, that of the release run, with the views,
abstract and netlist made from it. Outline, pins and pin order are the same
for every outcome, and so are the port budgets and the alignment rule. The
Liberty views, the SPEF, the netlist and the GDS belong to one outcome and
must not be mixed with another's. ``make top-timing`` measures the mean and
the insertion on the database whose views it times, and stops on a view
from another database.

Compact derivative
------------------

The compact derivative, ``cygnus_ser_compact``, is the first stepping's
netlist placed and routed again on a smaller die for a narrower tile slot.
Its ports, clocks, modes, port budgets and alignment rule are the first
stepping's, and its limits are the second stepping's (10 ps of hold
uncertainty and 75 ps of data transition). It has no ECO. Its views,
netlist, GDS and SPEF belong to its own database, and ``make views`` writes
them to ``build/views/cygnus_ser_compact``. The first stepping's column is
run r35's and the compact's is release run r38's, both of RTL cab746f.

.. list-table::
   :header-rows: 1

   * - Item
     - First stepping
     - Compact derivative
   * - Die
     - 255.096 x 169.560 um (43,254 um2)
     - 239.544 x 160.920 um (38,547 um2)
   * - Core, inset 0.54 um
     - 254.016 x 168.480 um
     - 238.464 x 159.840 um
   * - Abstract's M1 to M7 blockage
     - x from 0 to 254.556 um
     - x from 0 to 239.004 um
   * - North pins (M5, ``m_axi_*``)
     - 672, x from 15.7 to 145.3 um
     - 672, x from 10.1 to 129.7 um
   * - West pins (M4, ``job_*``, ``cpl_*``)
     - 260, y from 97.4 to 122.2 um
     - 260, y from 47.6 to 121.7 um
   * - South pins (M5)
     - 107, x from 116.3 to 138.3 um
     - 107, x from 100.7 to 122.8 um
   * - Feed points
     - ``signoff/cygnus_ser.sources.toml``
     - ``signoff/cygnus_ser_compact.sources.toml``, 440 VDD and 330 VSS
       points on 110 M7 straps of each rail

The pins keep their edges, but their positions are the compact's own, so
the top must route from ``cygnus_ser_compact.pins``. The M8 rule of Power
holds: VDD rows at y = 21.6, 64.8, 108.0 and 151.2 um and VSS rows at 43.2,
86.4 and 129.6 um.

The top aligns the fabric by the Alignment rule, with the compact's own
mean register arrival. ``make top-timing`` measures that mean and the
compact's view corrections on its own database, by the method of View
corrections, and writes the corrections to
``build/top/cygnus_ser_compact_SS_corrections.tcl`` and
``_FF_corrections.tcl``, because the fixed corrections above hold for the
two steppings only. The figures below come from release run r38, the
compact's signed-off database of RTL cab746f (run record r38).

.. list-table:: Compact derivative, mean register arrival (run r38)
   :header-rows: 1

   * - Clock
     - Measure
     - SS
     - TT
     - FF
   * - ``core_clk``
     - from the pin, as ``make top-timing``
     - 333.2 ps
     - not measured
     - 217.5 ps
   * - ``core_clk``
     - port registers with the BUFx2, as ``signoff`` clocks
     - 340.7 ps
     - 262.5 ps
     - 220.9 ps
   * - ``core_clk``
     - late and derated, as ``make figures``
     - 365.8 ps
     - not measured
     - 236.1 ps
   * - ``cfg_clk``
     - from the pin, as ``make top-timing``
     - 80.8 ps
     - not measured
     - 54.3 ps
   * - ``cfg_clk``
     - port registers with the BUFx2, as ``signoff`` clocks
     - 88.6 ps
     - 68.4 ps
     - 57.9 ps
   * - ``cfg_clk``
     - late and derated, as ``make figures``
     - 96.4 ps
     - not measured
     - 62.6 ps

The compact's view corrections in ps, as ``make top-timing`` measured them
on r38's database, by which a top tightens each group's budget:

.. list-table:: Compact derivative, view corrections (run r38)
   :header-rows: 1

   * - Group
     - Direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``m_axi``
     - in
     - 28
     - 27
     - 18
     - 18
   * - ``m_axi``
     - out
     - 26
     - 55
     - 18
     - 32
   * - ``job_cpl``
     - in
     - 21
     - 26
     - 14
     - 17
   * - ``job_cpl``
     - out
     - 35
     - 54
     - 22
     - 31
   * - ``reg``
     - in
     - 30
     - 10
     - 19
     - 8
   * - ``reg``
     - out
     - 10
     - 33
     - 7
     - 18
   * - ``scan``
     - in
     - 32
     - 23
     - 21
     - 16
   * - ``scan``
     - out
     - 35
     - 54
     - 23
     - 30
   * - ``scan_cfg``
     - in
     - 13
     - 13
     - 8
     - 9
   * - ``scan_cfg``
     - out
     - 8
     - 31
     - 6
     - 17

With them every group of the compact meets at the top, 3.0 to 3.9 ps below
the routed block's slack; the least is ``scan_out`` setup at SS, 6.7 ps at the
top against 10.2 ps in the block (``make top-timing``, release run r38). The
compact's port margin stage keeps every port group at 10 ps or more of setup
at SS in the block, counted from the mean register arrival, so that the 3 ps
allowance of its corrections leaves the top positive.
