Cygnus-SER plan
===============

Cygnus-SER is the reverse-order message serializer of the RPC offload chip.
It takes a job descriptor, walks the message type's schema, reads the object
graph from memory and writes the message in protocol-buffer wire format into
a host buffer, last byte first, so that the message ends exactly at the
buffer end. Because fields are written last to first, the length of every
submessage, string and packed array is known when its prefix is written, and
nothing is ever patched. The chip has eight engines, so this block is built
once and placed eight times.

The block is one flat level, ``cygnus_ser``, in ASAP7, closed at 1.0 GHz at
the SS corner with about 66,500 standard cells and 16 SRAM macros. Ports,
registers, data formats and the walk order are in the interface note
(*Cygnus-SER interface*). This note covers how the block does it.

Data flow
---------

A job flows through five units in a single in-order pipeline. Every unit
passes tokens to the next over a valid/ready link, so any unit can stall the
ones before it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Holds
   * - Job interface
     - ``cygnus_job``
     - Descriptor intake, completion, intake hold, table-access arbitration
   * - Schema walker
     - ``cygnus_walker``
     - Header and descriptor tables, presence, the walk, repeat counts
   * - Frame stack
     - ``cygnus_frames``
     - 128 frames, the top four in flops, the rest in two SRAMs
   * - Fetch unit
     - ``cygnus_fetch``
     - AR and R channels, the line buffer, scalar extraction, stream reads
   * - Encoder
     - ``cygnus_encoder``
     - Keys, varints, zigzag, fixed-width values, packed lanes
   * - Byte shifter
     - ``cygnus_shifter``
     - Write pointer, overflow test, submessage marks, the 64-byte window
   * - Staging ring
     - ``cygnus_ring``
     - 16 KB ring, AW, W and B channels, bursts and strobes
   * - Register port
     - ``cygnus_regs``
     - ``cfg_clk`` registers and the four-phase crossing into ``core_clk``
   * - Wrappers
     - ``cygnus_sram_*``, ``cygnus_clock_gate``, ``cygnus_sync``,
       ``cygnus_reset_sync``
     - Kit macros and cells

Walker tokens
~~~~~~~~~~~~~

The walker sends the fetch unit one token per step of the walk order:

.. list-table::
   :header-rows: 1

   * - Token
     - Meaning
   * - ``SCALAR``
     - Read a value of the kind's width at an address and encode its record
   * - ``STREAM``
     - Copy or encode an array or string of a given byte length at an
       address, last line first, then place its length and key
   * - ``READ``
     - Read an 8-byte word for the walker (presence word, slot, pointer)
   * - ``OPEN``
     - A submessage starts: the place stage records the write pointer
   * - ``CLOSE``
     - A submessage ends: the place stage places its length and key
   * - ``ERROR``
     - The walk ended with the given status
   * - ``END``
     - The job's last token

``READ`` returns its word to the walker and goes no further, unless the read
failed, in which case the fetch unit sends ``ERROR`` in its place. A presence
reload is a ``READ`` of kind 1, which has no place in that order (below). ``END``
leaves the fetch unit only after every read that the job issued has returned,
so the drain of read beats is finished when ``END`` reaches the encoder.

Presence and the close bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On entry to an object the walker reads every presence word from word 0 up,
and notes the lowest present position. It keeps the highest word, which it
walks first, and the word below it. When the walk moves down to a word, the
walker reloads the next lower one with a ``READ`` of kind 1. The fetch unit
answers a reload without giving it a place in its delivery order, so the
fields behind it never wait for its line, and the walker itself sends
``ERROR`` (``READ_ERROR``) when a reload fails. The reload's token costs one
cycle at each move to a lower word. A priority encoder finds the next present
position below the current one, so absent fields cost no cycle. Because the lowest present position is known, the
close token follows the last present field at once, with no read. The frame
keeps the parent's lowest present position, so a parent's close after a
child's close needs no read either. This is the fix for the case where a
parent's only present field is a submessage whose lines evict the parent's
line.

The bound is that a submessage's key and length are placed at most five
cycles after its last body byte, not counting cycles in which the ring holds
the place stage. The walker pops the parent's frame in the cycle that the
child's last token leaves, and the place stage takes three cycles for a
close. Both find their frame in the flops at any depth (below). The bound does not hold when the child's last present field is a
repeated field with a count of zero, which the host never writes that way,
because the walker learns from the count read that nothing follows. An
assertion in the shifter checks the bound on every other close in every
bench run.

The frame stack
~~~~~~~~~~~~~~~

A frame holds the parent object base (45 bits), the parent's resume position
(11 bits), the parent's lowest present position (11 bits), the repeat
position within a repeated submessage field (24 bits) and the submessage's
end offset (24 bits), which is 115 of the 128 bits of the two
``fakeram7_128x64``.

The walker pushes a frame when it enters a child and pops it when it sends
the close. The place stage writes the end offset of the frame when it places
the ``OPEN`` token and reads it when it places the ``CLOSE`` token. The two
sides keep their own depth, and a frame stays allocated until its close has
been placed, so a push or a reload never reuses a frame whose end offset is
still needed. The walker waits when it would need such a frame. A frame is
spilled to the SRAMs only once its end offset has been written, and the
walker waits when every flop frame is still unwritten.

Frame ``f`` is held in flop slot ``f mod 4``. When the walker pops frame
``f`` of four or more, the stack reads the context of frame ``f - 4`` back
from the SRAMs into that slot, and when the place stage closes such a frame,
it reads back the end offset of frame ``f - 4`` in the same way. The read
starts in the next cycle and lands a cycle later. The next pop or close of
the slot comes at least twelve cycles later, so it finds its frame in the
flops and the close bound holds at every depth. A push or an open into the
slot before the data lands cancels the refill. A slot refilled from the
SRAMs is clean, so its spill writes nothing. The SRAM port serves the
stack's own reads for a pop or close first, then end offset refills, then
context refills, then spills. Should a refill ever be late, the pop or close
reads its frame itself, one cycle later.

Streams
~~~~~~~

Strings, bytes and packed arrays of fixed-width elements are byte copies of a
length known at the start. Packed bool arrays are byte copies too, with each
non-zero byte turned into 1 on the way, so they run at 32 bytes a cycle like
the others. Streams are read last line first through a stream buffer of their
own, separate from the line buffer, so that ``LINE_COUNT`` does not change
stream throughput and a stream never overwrites a line that a field in
flight still needs. Their reads are bursts of up to four beats within an
aligned 128-byte group, issued ahead of buffer space up to the port's 16
outstanding reads, with ``m_axi_rready`` as the throttle. The next stream's
reads are issued while the current one is still being placed.

Each source line gives one chunk of up to 32 bytes, which the shifter places
at any alignment, so no funnel is needed between the stream buffer and the
shifter.

Packed arrays of varint elements go through a packed mode of the encoder with
eight 32-bit or four 64-bit lanes and a byte compaction network. A source
line is encoded in one cycle, and placed in one cycle when its output fits
the shifter's 32 bytes, else in two or three. The payload length is known
only at the end, so the place stage records the write pointer at the first
chunk and places the length and key after the last one, as it does for a
submessage.

Write pointer and shifter
~~~~~~~~~~~~~~~~~~~~~~~~~

The write pointer counts the bytes placed so far. A chunk of ``n`` bytes
goes to ``[E - wp - n, E - wp)``. The one-cycle loop is ``wp_next = wp +
n`` with the window select taken from the low six bits of the registered
pointer, and the overflow test compares a parallel ``remaining - n`` in the
same cycle. A close token's length depends on the pointer itself, so the
place stage takes one bubble after each close to compute it outside the
loop.

The shifter's 64-byte window is aligned to 64 bytes of the address space.
Bytes 0 to 31 of the window go only to ring macros 0 and 1 and bytes 32 to
63 only to macros 2 and 3, so there is no mux in front of the ring.

Staging ring and write bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring is indexed by address bits 13:6, with the lower 32-byte half of each
64-byte row in macros 0 and 1 and the upper half in macros 2 and 3. Once
every message byte of an aligned 256-byte block has been staged, or the job
ends, the ring issues one write burst over the beats of that block that hold
message bytes, with strobes set exactly on message bytes. Bursts leave from
the highest block to the lowest.

Errors
~~~~~~

Every error travels as a token in walk order. The walker's errors
(``BAD_SCHEMA``, ``BAD_OBJECT``, ``FRAME_OVERFLOW``, and ``READ_ERROR`` for a
failed presence reload) are sent as ``ERROR``.
A failed read becomes an ``ERROR`` at the place of the data that it carried.
The place stage tests overflow on each chunk. The first error that reaches
the place stage sets the status, stops the walker and makes every later token
but ``END`` a no-op. The ring then finishes the bursts that it issued,
collects every response, and reports the end of the job.

Throughput and the bench's memory
---------------------------------

The bench's memory answers reads after 20 cycles and accepts up to 16
outstanding reads and 16 outstanding writes. Its stall runs randomize the
latency from 20 to 60 cycles and every ready. The workload run prints three
figures, each held as a goal:

- ``FIGURE scalar_fields_per_kcycle N``: fields placed per 1,000 cycles over
  at least 1,000 consecutive present scalar fields whose lines are resident.
  The goal is at least 950. The run measures three layouts of the scalar job
  and prints the lowest: 1,024 fields with a 16-word bitmap and the slots in
  two lines, and 1,400 fields with a 22-word bitmap in six lines and the
  slots in two or in three lines.
- ``FIGURE string_bytes_per_kcycle N``: bytes placed per 1,000 cycles over
  back-to-back strings, bytes fields and fixed-width packed arrays (packed
  bool included) of at least 4 KB each. The goal is at least 30,400, which
  is 95% of 32 bytes a cycle.
- ``FIGURE packed_bytes_per_kcycle N``: bytes placed per 1,000 cycles over
  packed varint arrays of at least 4 KB of output, whose int32 elements encode
  to four bytes and 64-bit elements to eight. The goal is at least 30,400.

The same run has an idle window (clock running, reset done, no job) ahead of
the load, and prints ``FIGURE idle_start_ns``, ``FIGURE idle_end_ns``,
``FIGURE load_start_ns`` and ``FIGURE load_end_ns``, so that the idle and
load power come from one simulation.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - ``core_clk``
     - 1.000 ns
     - 10 ns
     - The host fabric's clock
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``core_clk``

The modes are ``func`` and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).
Capture runs at the functional clock and is timed by ``func``. Crossings
between the clocks keep a bound of one ``core_clk`` period through
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Each reset goes through its own synchronizer (asynchronous assertion,
synchronous release) built from ``DFFASRHQNx1_ASAP7_75t_R``, followed by two
ordinary flops, so that assertion also reaches the logic on a clock edge and
a write enable and its address select can never see it in different cycles.
The last flop drives every synchronous reset and forces every clock gate of
its domain open that clocks a register with a reset, except the register
port's result gate. The gates of data registers without a reset (the
encoder's stages, the shifter's staging and beat registers and the ring's
entries) stay closed. In ``test_mode``
the synchronizer passes the reset pin through. Only control registers have a
reset, apart from ``core_ack``. The minimum lengths in the interface note
cover the four flops, two edges at every gated register, and the other
domain's two-flop synchronizer plus one cycle to drop an abandoned request.

The register port crosses into ``core_clk`` as a four-phase handshake. The
configuration side holds the address and data in ``cfg_clk`` registers and
raises ``cfg_request``, which a two-flop synchronizer carries into
``core_clk``. The core side captures the held registers when it starts the
access, loads ``read_result`` when the access completes and raises
``core_ack``, which a second synchronizer carries back. The configuration
side takes ``read_result`` once it sees the acknowledge and then drops the
request, and ``core_ack`` falls when the core sees the request low.

``core_ack`` has no reset, so an acknowledge outlasts a core reset. With a
reset, the request level that stays in the synchronizer for two cycles after
the request falls could start a finished access again and raise a stray
acknowledge. For the same reason a core reset does not force the result gate
open, so ``read_result`` stays static while ``core_ack`` is high. ``core_ack``
takes its first value from the configuration reset, which drops the request.

Clock gates
~~~~~~~~~~~

Unit-level gates, enabled by each unit's busy signal, stop almost every
register when no job runs. Bank-level gates cover the wide registers: line
buffer lines, window halves, top frames and write data. Every gate is an
``ICGx1_ASAP7_75t_R`` behind ``cygnus_clock_gate``, with ``scan_en`` on its
test enable.

Size
----

``LINE_COUNT`` (2 to 6, planned 4) sets only the line buffer, which
replaces its least recently used free line, so that the bitmap's reloads
take the bitmap's own line and the slot lines stay resident. The design has
66,496 cells at 4 and 63,000 at 2, so no value in the range comes near the
50,000 first planned. The scalar goal of 950 fields per 1,000 cycles is met
at 4 (990 on the lowest layout) but not at 3 (652) or 2 (162), because three
slot lines and the bitmap's line then no longer fit. ``LINE_COUNT`` is
therefore 4, and the planned size is corrected to about 66,500 cells.

Clock tree
~~~~~~~~~~

The block's clock requirements are the ones that sign-off judges: a clock
transition of at most 60 ps at every corner, the port registers within
50 ps of the mean arrival, since the port budgets count from that mean, and
setup and hold at every register and SRAM pin in both modes. Two further
figures are construction aims of the tree, reported by ``make figures`` and
not judged:

- a mean insertion of about 300 ps at SS, because the 5% derate is paid on
  the part of every clock path that launch and capture do not share;
- an SRAM clock lead of 40 to 60 ps over the registers that drive each
  SRAM, because that lead meets the SRAMs' 50 ps input hold by skew without
  giving away setup.

What each aim protects is judged directly. The SRAM pins keep positive
slack in both steppings with the lead chains' flavour derated 5% against
the register branches' in both directions (``make margins``). The clock
uncertainty budget (Timing budgets, Clock uncertainty) covers the
supply-induced jitter of the as-built insertion, and the integration notes
give the mean register arrival that the port budgets count from. The
as-built figures of run r23 are as follows. The SRAM slacks are estimates,
because the kit's SRAM macros have one abstract typical view for every
corner, and ``make margins`` reports beside them a case with the SRAMs'
delays and checks scaled to the corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim or limit
     - First stepping
     - Second stepping
   * - Mean ``core_clk`` insertion at SS, ``make figures``
     - about 300 ps
     - 392.9 ps
     - 392.1 ps
   * - Mean ``core_clk`` arrival at SS, ``signoff``
     - reported
     - 365.8 ps
     - 365.1 ps
   * - SRAM clock lead at SS
     - 40 to 60 ps
     - 55.9 to 103.0 ps, 3 of 16 within
     - 56.5 to 102.2 ps, 3 of 16 within
   * - Worst SRAM pin slack, lead chains 5% slow or fast
     - positive
     - setup +19.6 ps, hold at FF +31.8 ps
     - setup +19.5 ps, hold at FF +26.8 ps
   * - Clock transition, ``signoff``
     - at most 60 ps
     - 45.4 ps
     - 45.4 ps
   * - Port register skew, ``signoff``
     - within 50 ps of the mean
     - 39.8 ps
     - 41.6 ps

The insertion is limited by the deepest gated branches and the trunk, as
the paragraphs below describe, and the lead by the taps being chosen at the
tree stage, before repair and routing move the registers' arrivals. The
bullets below give the tree's construction, with placement estimates from
the tree stage on the r15 placement.

- Each clock port drives one BUFx4f at its pin, placed with the other port
  buffers after placement, so that the specified BUFx2 driver sees one small
  input. The stock tree put the root buffer at the centre, 84 um from the
  pin, and its input saw 200 ps of transition.
- The 38 clock gates are swapped from ``ICGx1_ASAP7_75t_R`` to
  ``ICGx4_ASAP7_75t_SL`` before the tree is built. A gate drives its
  subtree's root, and the x1 gate set the depth of every gated branch. The
  tree builder then pads the ungated registers with delay buffers to match,
  so the swap took the mean insertion from 513 ps to 417 ps.
- The buffers are BUFx4 to BUFx12f in SLVT, with clusters of at most 12
  sinks within 30 um and a buffer at least every 60 um. SLVT took the mean
  from 417 ps to 359 ps. The tree has about 1,300 buffers, 2% of the cells,
  well inside the 35% SLVT budget.
- Wires are estimated with the M5 resistance (19 ohm/um) rather than the
  platform's 51 ohm/um, and the router keeps clock nets on M5 to M7. The
  root nets get the builder's non-default rule.
- A tree buffer that drives twelve or more tree cells becomes a BUFx24.
  Below each frame slot's clock gate one buffer drives sixteen leaf drivers
  spread over about 25 x 55 um. The placement estimate put 39 ps at their
  inputs, but routed they read up to 103 ps at SS in run r18, over the data
  transition limit that sign-off applies there and far over the second
  stepping's 75 ps. That transition is set by the driver, not the wire.

- A buffer goes at every branch point whose branch is longer than 20 um
  (``-branching_point_buffers_distance 20``), as in the compact. On the
  netlist of RTL cab746f the builder's default left the root of each frame
  slot's gated tree driving its sixteen leaf drivers over 43 um, and routed,
  frame slot 1's read 80.4 ps at SS (run r34).
- A tree buffer farther than 60 um from its driver gets a BUFx12f halfway.
  With the branch points alone, the fetch unit's extract clock still drove
  four of its twelve leaf drivers 75 to 85 um away. On r35's placement the
  tree stage's estimate then read 90.0 ps at the worst clock pin and 13 pins
  over 50 ps, and with the ten repeaters 52.0 ps and 6 pins. Run r34's
  tree, which had neither, read 81.3 ps and 127 pins after its clock repair.

Larger clusters (16 and 20 sinks) took few picoseconds off and broke the
60 ps transition at the leaves, and a larger root buffer or balanced levels
gained nothing.

OpenSTA applies the SDC's clock path transition limit to no pin (with the
limit set to 20 ps it still reported none on r34's routed database), so no
repair sees a clock pin over 60 ps. The flow therefore measures every input
pin of the clock network itself, at SS against 57 ps, which leaves 3 ps for
the difference between its extraction and sign-off's. Sign-off judges the
clock transition at TT, which reads lower. Clock repair, global
route and route repair report those pins, and the routed rounds after the
route repair (Repair margins) split each one like a data load.

The routed mean stays near 390 ps (run r19), because the tree is balanced
to its deepest gated branches and every stage costs 25 to 55 ps at SS. The
walker, shifter and fetch gates have 160 to 172 ps between the gate and
their latest register, the trunk from the south pin to the root at the
sinks' centre takes four stages, and every other branch is padded to match.
One trunk driver halfway in place of the three repeaters took 25 ps off
(run r21). About 300 ps would need three stages fewer on every branch, such
as smaller gated domains for those three units, so the aim is not met.

The SRAMs' clock pins are taken off before the tree is built, so that they
do not get a macro tree of their own. Each is then hung on a tap of the
register tree that lands it about 50 ps ahead of the mean arrival at the
registers that drive its inputs, with an LVT BUFx12f every 45 um from the
tap to the SRAM's pin. The tap is chosen from an estimate (the tap's
arrival, 42 ps for the buffer and 0.8 ps per um of new wire). Legalization,
repair and routing move the arrival afterwards, and rebuilding chains in a
loop did not converge, because each chain loads the tree nets that the other
taps use. The lead is therefore trimmed on the routed database by swapping
the Vt of the chain's buffers (RVT, LVT or SLVT of the same size), which
changes no footprint and no wire. Choosing the taps again after global
route, from the routed tree, was tried for run r19 and dropped: new and
removed chain nets crashed the global router's incremental update, and
moving the chains instead left the parasitics estimate inconsistent
(EST-0104) for the repair that follows. The 50 ps input hold of the SRAMs is then
met mostly by skew, and their read data gains the same 50 ps of setup.
The report ``6_sram_taps.rpt`` gives each SRAM's lead.

Timing repair follows with the SDC read again, so that the port budgets
count from the built tree. ``scan_en`` and ``test_mode`` are left free
during repair, so that shift paths get hold repair too.

Floorplan
---------

The die is a 3:2 rectangle whose core holds standard cells and macros at
52% utilization at the floorplan, macros included. The macros take
12,660 um2:

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - Descriptor banks
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - 5,618
   * - Header banks
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2
     - 702
   * - Frame stack
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - 722
   * - Staging ring
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618

Synthesis of the frozen RTL (``LINE_COUNT`` = 4) gives 66,496 standard
cells and 16 macros and 9,609 um2 of standard cells after the scan swap, so
the core is (9,609 + 12,660) / 0.52 = 42,825 um2, which at 3:2 and on the
row and track grid, with the width rounded down, is 254.016 x 168.480 um
(252.288 x 168.480 um for release 1.1's RTL).
The floorplan stage computes the outline from the netlist. The pins sit on
the die's edges and the core is inset from them (below).

The data flows west to east along the north half and the control loops
close in the middle:

- The ring's four macros stand in the north-east corner, flush with the top
  edge, with their pin edges facing the shifter's window registers to the
  west.
- The AXI pins (672) are on the north edge west of the ring, read channels
  first, so no pin stands over a macro.
- The eight descriptor and two header macros line the south edge in pairs
  that share a pin channel, with a 30 um gap at the centre for the 107 south
  pins (register port, clocks, resets, scan).
- The frame stack's two macros sit on the west edge, below the 260 job and
  completion pins, 0.96 um (20 M4 tracks) apart. The upper macro's lowest
  pin is 48 nm above its edge, and with the two abutted its wire broke M4
  spacing to the lower macro's obstruction (the one router marker of runs
  r15 and r18).
- Macros keep R0 or MY, so their M4 pins stay on track. Channels between
  macros get halos and soft placement blockages.

Core inset
~~~~~~~~~~

The core is placed inside the die with an inset on every side, and keeps
its size for 52% utilization. With the current netlist (9,609 um2 of cells
after the scan swap) the core is 254.016 x 168.480 um, and with an inset of
0.54 um the die is 255.096 x 169.560 um, which is 43,254 um2.

With the core equal to the die, the top row's ground rail lay on the die
edge. pdngen put an M2 to M5 via stack on that rail at every ground M5 strap
and ran the strap up to the edge, where the north pins are M5 shapes 0.084 um
deep. ``place_pins`` does not see the straps, so some pins landed on the
strap's own tracks (``m_axi_araddr[39]`` on the ground strap at x = 65.04 to
65.16 um, hence the LVS short) and others next to it, where their drop to M4
met the stack's M4 landing and V4 cut at y = 168.46 um. Every router marker,
short, DRC marker and the LVS short of run r15 lay there. The bottom row had
been removed for the same reason.

With the inset, every rail, strap and via stack ends at least 0.517 um from
the die edge, 0.43 um (nine M4 tracks) inside the pins, and all 624 rows are
kept. The inset is chosen on the grids that the flow aligns to the die
origin:

- whole rows (0.270 um), so rows stay on the M2 track pattern
- whole pairs of sites (0.108 um, three M1 tracks), so cells keep their
  track alignment
- a whole fraction of the 10.8 um strap pitch

0.54 um (two rows, ten sites, a twentieth of the strap pitch) and 1.08 um are
the steps that qualify. With the r13 netlist (core 251.856 x 168.480 um) an
inset of 1.08 um gave 43,345 um2, but with the current netlist it gives
254.448 x 170.640 um, or 43,419 um2, which is over the outline goal of
43,400 um2. The width is rounded down to the 0.432 um grid for the same
reason.

Neither step is a multiple of the 0.048 um M4 pitch, so the macros are
placed on the first M4 step inside the core. The south row starts at
y = 0.576 um, 0.036 um above the core's lower edge, and the
ring ends at 169.008 um, 0.012 um below its upper edge. The arrangement
relative to the core is otherwise unchanged.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Share of the layer per rail
     - Carries
   * - M1, M2
     - 0.018
     - 0.54
     - follow-pin rails
     - cell current to the M5 straps
   * - M5, core
     - 0.12
     - 10.8
     - 1.1%
     - rails to M6
   * - M5, macros
     - 0.12
     - 1.08
     - 11.1%
     - SRAM M4 bars to M6
   * - M6
     - 0.288
     - 5.4
     - 5.3%
     - M5 to M7, and sideways
   * - M7
     - 0.544
     - 2.16
     - 25.2%
     - from the M8 rows to the core edges

VSS and VDD alternate on every layer, and on M7 they stand 1.08 um apart.
Every M7 strap is a block pin. M6 to M7 vias use ``-cut_pitch {0.34 0.08}``.

The widths are those of r15. Every via in the grid is then of a kind that
r15 already had and that its DRC passed away from the top edge: the kit's
bar cut for a 0.288 um M6 over M5, V6 arrays at the cut pitch above, and
the small V4 landing on the SRAM bars. The one exception seen is a single
array of small V5 cuts where an M6 strap is cut short by the ring's halo
(at x = 203.2 um, y = 83.0 um in the 1.08 um floorplan). Wider straps need
other vias. A 0.544 um M6 gets arrays of small V5 cuts, and a macro strap of
0.216 or 0.312 um gets a V4 pad 0.096 um tall, which breaks M4.W.3 because
the SRAMs have no layout to merge it with. The grid is therefore
strengthened by pitch alone.

Currents
^^^^^^^^

In the workload's load window the block draws 113.1 mW at TT, which is
161.5 mA in each rail at 0.7 V. The SRAMs take 87.5 mW (Liberty's figure
plus the specification's) and the cells 25.5 mW.

These currents, the drops that follow from them and the load window's
power are estimates, because the kit's SRAM macros have one abstract
typical view for every corner and no drawn layout, and their power is only
what that view and the specification state.

The chip's M8 straps cross the block every 43.2 um, with VDD at
y = 21.6 + k x 43.2 um and VSS 21.6 um above. Inside the 169.56 um die, VDD
has four rows (21.6, 64.8, 108.0 and 151.2 um) and VSS three (43.2, 86.4 and
129.6 um). Each rail is fed where its M8 strap crosses one of its M7 straps,
which now gives 464 VDD and 351 VSS points.

The south band holds the ten south SRAMs (51.2 mW) and a few cells, about
55 mW or 79 mA in each rail. VSS has no row below 43.2 um, so that current
runs on M7 over 42.7 um from one side. VDD's row at 21.6 um splits the same
band in two, and its end bands are only 21.1 and 17.8 um long. The top band
of VSS (129.6 um to the core top, 39.4 um) carries about 26 mA of the ring
and the cells.

Why VSS was three times worse
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run r15 reached 5.54% on VDD and 15.3% on VSS, both worst at the east header
SRAM. The structures were the same for both rails: strap pairs 0.672 um apart
on M7, one M5 macro strap of each rail every 5.4 um, and 55 bars of each rail
in every SRAM. The last M7 pair stood at x = 238.6 um, so the east header
SRAM had no M7 above it in either rail, and the removed bottom row cost only
an edge rail. The difference is the feed rows.

For a band loaded evenly over a length L and fed from one end, the drop on
M7 is

  dV = I x R x L / (2 x W x f)

with R = 0.401 ohm per square, W the core width and f the share of M7 per
rail. In r15 (W = 251.9 um, L = 42.9 um), f = 0.544 / 21.6 = 2.5%, which
gives 107 mV for the VSS south band against 107 mV measured. VDD's shorter
bands with half the current give about a quarter of that, and the header's
own column made up the rest.

Budget and derivation
^^^^^^^^^^^^^^^^^^^^^

The limit is 3% (21 mV), measured from the M8 crossings. We design the block
for 2% (14 mV) and leave 1% (7 mV) for the chip's M8 and M9 straps and bumps.
Of the 14 mV we give 10 mV to the vertical run on M7 and 4 mV to the macro
grid, M6, the vias and the rails.

- M7 needs f = I x R x L / (2 x W x dV) = 0.079 x 0.401 x 42.7 /
  (2 x 252.3 x 0.010) = 27% per rail. M7 straps are at most 0.544 um wide by
  the kit's width table, so the pitch per rail is 0.544 / 0.27 = 2.0 um. We
  take 2.16 um, a fifth of the M5 pitch (25.2%, 10.6 mV by the formula),
  because the M5 straps share the vertical run, which the formula leaves
  out. This costs no routing, because signals took 0.55% of M7 in r15.
- The header SRAMs draw 6.2 mA each in an 8.36 um column, 2.4 times the
  band's average current per um, and their own grid sets the rest. Their
  current leaves 55 M4 bars per rail through the M5 macro straps and reaches
  M6 only where an M6 strap crosses. With dense M7 alone, PDNSim gave
  20.9 mV at a header SRAM.
- M6 at half the pitch (5.4 um) halves the length of every M5 segment
  between two M6 crossings and doubles the M6 to M7 vias. The straps take
  14% of the M6 tracks, up from 7%, against 19% of M6 used by signals in r15.
- The macro straps at 1.08 um have five times the conductance of r15's and
  five times the V4 cuts on every bar. They cover 22% of M5 over the
  SRAMs, where only routes that cross an SRAM need M5. Together with M6 at
  5.4 um they bring the header SRAMs from 20.9 to 7.1 mV.
- The M5 core straps (0.12 um every 10.8 um) stay as they are, because they
  carry only cell current. They keep M5 free for signals.

Results
^^^^^^^

PDNSim reads the platform's layer and via resistances and the same feed
points. On the routed database of r15, with signoff's instance powers, it
gives exactly signoff's figures, so its results below are taken as
signoff's. The new floorplans were checked after detailed placement, with
r15's powers matched to the cells by name. Cells that the flow adds after
placement have no match there, so the matched cells are scaled up to the
25.5 mW of r15.

.. list-table::
   :header-rows: 1

   * - Database
     - Grid
     - VDD
     - VSS
     - Worst point
   * - r15, routed (signoff)
     - r15
     - 5.54%
     - 15.30%
     - east header SRAM
   * - r15, routed (PDNSim)
     - r15
     - 5.54%
     - 15.29%
     - east header SRAM
   * - r13 netlist, 1.08 um inset, placed
     - r15
     - 5.80%
     - 14.37%
     - east header SRAM
   * - r13 netlist, 1.08 um inset, placed
     - r15 with M7 at 2.16 um
     - 1.71%
     - 2.98%
     - header SRAMs
   * - r13 netlist, 1.08 um inset, placed
     - new
     - 1.01%
     - 1.03%
     - cells west of the ring (7.2 mV)
   * - current netlist, 0.54 um inset, placed
     - new
     - 0.91%
     - 1.10%
     - east header SRAM (7.7 mV)

The new grid passes ``check_power_grid`` on both nets.

Global routing of the placed databases of r15 and of the 1.08 um floorplan
(no clock tree, the flow's layer adjustments) shows no overflow in either.
The new grid takes 55% of the M7 capacity, 4.9% of M6 and 4.2% of M5, while
M2 to M4 gain about 3% from the larger die. Demand is the same (M5 6.8%
against 6.9% used, M6 18.6% against 18.7%), and the routed length is
676,028 um against 674,515 um.

The figure must be confirmed by signoff on the routed database, because the
clock tree and the repair buffers move part of the cell power.

The grid's feed points follow the chip's M8 straps, every 43.2 um with VDD
and VSS 21.6 um apart, as the integration notes state.
``flow/scripts/power_sources.tcl`` writes them from the final database into
``signoff/cygnus_ser.sources.toml``. Nothing is routed above M7.

Timing budgets
~~~~~~~~~~~~~~

At SS with 5% OCV and 30 ps of setup uncertainty, a register-to-register
path has about 920 ps of logic and wire after the 1,000 ps period is
derated. The port budgets count from the mean clock arrival at the block's
registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Left inside, before uncertainty
   * - ``m_axi_*``
     - 450 ps
     - 550 ps
   * - ``job_*``, ``cpl_*``
     - 400 ps
     - 600 ps
   * - ``reg_*`` on ``cfg_clk``
     - 5 ns
     - 5 ns

Every AXI input and output therefore meets a register within one or two
gates of its pin, and the ready outputs (``m_axi_rready``, ``job_ready``)
come from registers or a single gate behind them.

Clock uncertainty
~~~~~~~~~~~~~~~~~

The 30 ps of setup uncertainty covers the period jitter of the clock at the
block's pin and the jitter that the supply adds on the block's own tree.
Hold compares launch and capture on the same edge, so neither jitter enters
the 5 ps (10 ps in the second stepping) of hold uncertainty. That margin is
for the correlation of extraction and models, which the second stepping
takes from the first lot.

The supply adds jitter when it moves between two edges. A setup check loses
when the supply rises between launch and capture, so that the capture edge
crosses the tree faster than the launch edge did. The largest such step is
the end of a job, when the unit gates close and the block's current falls
from the load window to idle. We budget it as follows, at SS, with each
assumption stated:

- The whole step falls between two consecutive edges. How many cycles the
  unit gates take to close was not measured, so this is taken as the bound.
- The block's own grid releases the drop that the load window's current
  causes along the clock path. The mean of VDD drop plus VSS rise over the
  cells of each register's and SRAM's clock path is at most 9.9 mV (1.41% of
  0.7 V, mean 5.6 mV), from ``signoff``'s static analysis of the TT load
  window on run r23's first stepping. Idle current (8.3% of the standard
  cells' load power) is not subtracted.
- The chip's grid adds at most its 1% per rail above the block's pins
  (integration notes, IR budget), and all of it is taken to move with the
  block's step, so the supply across a cell moves by at most 3.4%.
- Each cell of a clock path slows by the fraction that the kit's SS models
  give for a 3.5% step (ngspice, 0.63 V, 100 C, chains of BUFx4f and
  BUFx12f, the larger of rise and fall): 3.5% in SLVT, 5.0% in LVT and
  7.0% in RVT. The tree's buffers and gates are SLVT, the port buffer and
  one trunk buffer LVT, and the SRAMs' 58 chain buffers RVT (BUFx12f). A
  drop in VSS acts as the same drop in VDD. The clock gates were not
  simulated and take the SLVT figure. Wire delay does not change.
- The cell delays are those of every register's and SRAM's clock path at
  SS with the sign-off SPEF (run r23's first stepping).

``make clock-budget`` computes the budget for both steppings and fails when
a path's jitter exceeds the 20 ps left after the chip's share below. The
supply then moves the worst register path by 14.1 ps (mean 12.6 ps) and the
worst SRAM path by 16.8 ps (``walker.descriptor_bank[7].ram.macro``, 170 ps
of whose cell delay is in RVT chain buffers). A setup check loses at most
the change of the longer of its launch and capture paths.

.. list-table::
   :header-rows: 1

   * - Setup uncertainty
     - Register paths
     - SRAM paths
   * - Supply-induced jitter on the block's tree
     - 14.1 ps
     - 16.8 ps
   * - Period jitter at the block's clock pin, allowed to the chip
     - 10.0 ps
     - 10.0 ps
   * - Left
     - 5.9 ps
     - 3.2 ps
   * - Total
     - 30 ps
     - 30 ps

The chip's clock must therefore reach the block's pin with at most 10 ps of
period jitter, which the integration notes state. At FF the kit's cells are
less sensitive (BUFx12f slows by 1.7% in SLVT and 3.0% in LVT for the same
step), so SS bounds the budget. The budget does not cover a dynamic droop deeper than the static drops above, such as
a package resonance, which belongs to the chip's power delivery.

Repair margins
~~~~~~~~~~~~~~

Repair at global route works to tighter limits than the base's
constraints, for two reasons. Detailed routing moves the figures after the
last point where buffers can be added: in run r18 the worst transitions
rose by up to 15 ps over the global-route estimate and hold slack at FF
fell by about 4 ps. And the second stepping keeps this placement and most
of these wires while its limits are 75 ps of data transition and 10 ps of
hold uncertainty, against the base's 100 ps and 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Constraint
     - Repaired to at global route
   * - Data transition
     - 100 ps (75 ps in the second stepping)
     - 70 ps (``-slew_margin 30``)
   * - Hold, SS and FF
     - 5 ps uncertainty (10 ps in the second stepping)
     - 14 ps margin over the uncertainty
   * - Setup, SS
     - 30 ps uncertainty
     - 5 ps margin over the uncertainty

Design repair runs twice, before and after timing repair, because timing
repair adds and resizes buffers and legalization can move a new buffer far
from its wire. Setup and hold are repaired again after the second design
repair. The repair stage on the routed database then swaps Vt, which moves
no pin and no wire.

Three routed rounds follow on the first stepping's own route
(``eco/eco_route.tcl``), as in the compact and the second stepping. Each
round reads a fresh extraction of the one before, splits a load that is
over its limit behind a driver that is not (a clock load included, since
the tree is still the level's own), buffers a port net next to its port,
and routes only the nets that it changed. A round with nothing left writes
its input through unchanged. On r34's route, Vt swaps alone left the port
net of ``job_data[33]`` at 110.2 ps, because its hold buffer stood 15 um up
the crowded west edge. The second stepping starts from the last round and
keeps its tree. After its own last round, the second stepping routes again
the nets of any marker that the router left in the database
(``eco/route_clean.tcl``), and stops if one remains. Its last stage
(``eco/load_split.tcl``) judges the cleaned database by its own extraction
alone: on each net with a pin over 75 ps, the loads over the limit, with
those of the same net within 10 ps under it, move to one new cell at their
centre (halfway along the wire for a single load). Where the driver is a
buffer that keeps loads near it, the new cell is a copy of it fed from the
buffer's own input net, so that the far loads gain no stage; otherwise it is
a buffer in series. Setup is compared on the placement estimate before and
after, and the stage stops ahead of the route if it loses more than 5 ps.
Only the new cells are legalized, only the nets that they join or that lost
loads are routed again, and the stage stops if the router leaves a marker. The rounds cannot
take that place, because they list the loads to split after
``repair_design``, which estimates every net that it touched again from
placement.

The compact derivative
----------------------

The compact derivative, level ``cygnus_ser_compact``, places the frozen
netlist of the first stepping on a smaller 3:2 die for an engine row with a
narrower tile slot. Release 1.1 leaves the pocket under the ring empty and
ends at about 56% utilization, so each of the eight engines gives back 10%
of its area. The RTL, its synthesis, the ports and their edges, the clocks
and modes, the port budgets, the macros, the scan chains, the clock gates,
the Vt rules and the grid's layers stay as they are. The derivative is built
from the start with the second stepping's correlation limits (10 ps of hold
uncertainty and 75 ps of data transition) and has no ECO after it. Its
settings are ``flow/levels/cygnus_ser_compact.tcl``, its constraints
``flow/constraints/cygnus_ser_compact_func.sdc`` and ``_shift.sdc``, and
``make compact`` builds it to GDS in ``build/cygnus_ser_compact``.

Outline
~~~~~~~

The outline goal is 38,600 um2 with a width over height of 1.485 to 1.515.
On the grid of the first stepping (core height in steps of 2.16 um, core
width in sites of 0.432 um, 0.54 um inset on every side) the largest die
inside the goal has a core of 74 steps by 552 sites:

.. list-table::
   :header-rows: 1

   * - Core height
     - Widest core inside the goal
     - Die
     - Area
     - Width over height
   * - 157.68 um (73 steps)
     - 239.328 um (aspect bound)
     - 240.408 x 158.760 um
     - 38,167 um2
     - 1.514
   * - 159.84 um (74 steps)
     - 238.464 um (area bound)
     - 239.544 x 160.920 um
     - 38,547 um2
     - 1.489
   * - 162.00 um (75 steps)
     - none, the area bound gives 1.451
     -
     -
     -

We take 74 steps. The core is 38,116 um2, so the scan netlist
(9,443 um2) and the macros (12,660 um2) fill 58.0% of it at the
floorplan, against 52% in the first stepping. With the first stepping's
growth through repair (to 11,442 um2 in run r28) that becomes about 63%,
and with the compact's tighter transition limit somewhat more (below).

Macros
~~~~~~

The south row and the ring keep their sizes, so the shrink comes out of the
logic region:

- The south row needs 231.7 um of macros, channels and the 30.24 um pin gap
  in a core 238.5 um wide. Its east half stays flush with the core's east
  edge (126.9 to 239.0 um) and its west half starts at 7.3 um, with the
  pin gap from 96.7 to 126.9 um. No channel is narrowed.
- The ring's four macros stay flush with the top and the east edge
  (x from 139.7 to 239.0 um, y from 76.4 to 160.4 um), pins facing west.
- The pocket between them is 99.3 x 33.8 um. It is too low for a 42 um
  header or descriptor macro, but the frame stack fits with its halos
  (21.6 + 2 x 2.16 = 25.9 um) if its two macros stand side by side. They
  move there, vertically centred (48.7 to 70.3 um), pins facing west, with
  a 5.6 um pin channel west of each, at the pocket's east end under the
  last two ring macros.
- The west edge is then free from the south row to the top, for the job
  and completion pins and the job unit, and the frame unit's logic fills
  the pocket's west part under the first two ring macros, beside the
  shifter that writes and reads its end offsets.

A trial placement (Trial placement, below) put the stack at the pocket's
west end too. The frame unit's logic then split round the two macros, and
the trial global route was stopped during its 31st extra iteration with
overflow left (the east end needed 3), so the east end stands.

Pins
~~~~

Pins keep their edges and are spread by ``place_pins`` inside these
regions:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Region
     - Mean pitch
   * - North (M5)
     - ``m_axi_*``, read channels first
     - 672
     - 10.0 to 129.7 um (to 10 um west of the ring)
     - 0.18 um
   * - West (M4)
     - ``job_*``, ``cpl_*``
     - 260
     - 47.6 to 155.9 um (5 um above the south row to 5 um below the top)
     - 0.42 um
   * - South (M5)
     - register port, clocks, resets, scan, ``test_mode``
     - 107
     - 100.7 to 122.9 um (the pin gap less 4 um each side)
     - 0.21 um

The north region is 14 um shorter than the first stepping's, and the M5
tracks (48 nm) still leave each pin about four tracks. The west region is
longer than the first stepping's (67 um above the frame stack), and after
global placement its pins spread over 47.6 to 123.2 um, against 97.3 to
122.2 um in run r28.

Each switching port meets one ``BUFx4f`` at its pin after scan stitching,
as in the first stepping. In run r28, timing repair then put a hold buffer
between the port and its port buffer on 426 inputs, and with no ECO after
the compact such a net cannot be split later. The compact's flow therefore
holds the input ports' nets dont_touch through every repair, so that any
hold buffer lands after the port buffer, which stays the port's only load,
and the routed rounds (Repair aims, below) buffer a port net that is still
over the limit next to its port. The floorplan check holds every input pin
within 40 um of a standard-cell row.

The read channel's 319 pins stand from 10.0 to 66.8 um, over the fetch
unit's line and stream banks, which the read data enters. The stream banks'
clock comes about 53 ps after the port's reference at FF, so each
``m_axi_rdata`` port carries about five hold buffers after its port buffer.
In run r34 the rows under those pins were 86 to 100% full after clock
repair. Global route's legalizations then moved 475 of the 1,307 hold
buffers on the read data's nets more than 10 um along those rows, and the
router took 413 nets more than 30 um round the full band (198 um of route
for a 19 um port net). The compact therefore keeps 16 rows (4.32 um) under
the read pins out of global placement with a soft blockage, as over the
macro channels. The band holds 245 um2 of rows. The read ports' port
buffers (37 um2) and the hold buffers of r34's clock repair (95 um2) fill
about half of it, so legalization finds room for them beside their pins.

Placement density
~~~~~~~~~~~~~~~~~

After the taps stage the rows cover 22,045 um2 (26,559 um2 in the first
stepping), of which 2,869 um2 lie in the macro channels under soft
blockages. The scan netlist fills 49% of the other 19,177 um2 (40% in the
first stepping), and 56% after the design repair of detailed placement
(10,776 um2), where the 75 ps limit inserts about twice the first
stepping's buffers. Global placement targets a density of 0.70, 0.10 above
the first stepping's 0.60, as the average rises by 0.09 to 0.13 (0.66 until
the RTL of cab746f, below).

Trial placement
~~~~~~~~~~~~~~~

The outline was judged before any clock tree, by detailed placement, placed
timing at SS with ideal clocks and the compact's constraints, and a trial
global route with the flow's layer settings (``make trial-route``, run r29's
trials). The first stepping's floorplan went through the same scripts with
its own constraints for comparison.

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed WNS / TNS
     - Trial route WNS / TNS
     - Overflow, extra iterations
     - Pins over the limit
   * - First stepping (100 ps, 5 ps), density 0.60
     - -10.0 / -138 ps
     - -41.5 / -5,821 ps
     - 0, 5
     - 282
   * - Frame stack at the pocket's east end, 0.66
     - -80.3 / -80 ps
     - -102.9 / -1,824 ps
     - 0, 3
     - 952
   * - Frame stack at the pocket's west end, 0.66
     - -108.3 / -7,418 ps
     - stopped during the 31st extra iteration
     - not converged
     -
   * - East end, 0.72
     - -30.4 / -30 ps
     - -59.0 / -5,180 ps
     - 0, 6
     - 1,057
   * - East end, 0.70
     - -105.8 / -106 ps
     - -150.3 / -1,694 ps
     - 0, 6
     - 1,069
   * - East end, 0.66, ``-max_phi_coef 1.03``
     - -89.0 / -162 ps
     - -105.4 / -4,064 ps
     - 0, 4
     - 1,027
   * - East end, 0.66, repair kept below 0.3 overflow
     - -108.2 / -150 ps
     - -122.6 / -4,482 ps
     - 0, 6
     - 938
   * - East end, 0.66, no repair kept in placement
     - -321.6 / -166,421 ps
     - -371.6 / -224,869 ps
     - 0, 3
     - 4,545

In every variant but the last, the timing-driven placement's repair adds
about 8% of area for the 75 ps limit, raises the target density by about
0.04, and the last pass diverges and reverts to an iteration at 0.18 to
0.21 overflow (``GPL-0999``). A smaller step (``-max_phi_coef``), a higher
density and keeping the repair only below 0.3 overflow all diverged too.
Keeping no repair in placement converges but leaves the buffering to
detailed placement, which then misses timing by 320 ps. The first stepping
converges (its repair adds 4.8%). We keep 0.66 with the revert: detailed
placement legalizes it with a mean displacement of 0.4 um and at most
19.1 um (0.3 and 18.4 um in r28), and the trial route has no overflow.

The worst path of the east-end variants is a scan chain's last register to
``scan_out[0]`` in ``func`` (500 ps outside), about 150 um from the pin gap
to the westmost chain's lowest register, behind a string of small wire
buffers. Timing repair after the tree rebuffers it. Without it the register
paths are 33 to 34 ps short at the trial route, against 41.5 ps in the
first stepping. The east end at 0.66 has the least TNS and congestion, so
it stands. The layout picture of the trial shows the frame unit's logic in
the pocket's west part and no region fuller than the first stepping's.

With the RTL of cab746f (1,495 more cells) the timing-driven placement at
0.66 did not revert: its overflow kept falling while its wire length
doubled, and it stopped at 0.099 overflow with 887,443 um after detailed
placement, whose clock repair then failed to legalize (DPL-0036, run r34).
Three trials of the new netlist (run r34) gave:

.. list-table::
   :header-rows: 1

   * - Variant
     - Global placement
     - Wire after detailed placement
     - Trial route WNS / TNS
     - Pins over the limit
   * - East end, 0.66, stopped at 0.2 overflow
     - stops at 0.1985
     - 483,898 um
     - -146.7 / -14,403 ps
     - 5,281
   * - East end, 0.70
     - reverts to 0.182
     - 472,470 um
     - -190.7 / -1,139 ps
     - 1,136
   * - East end, 0.74
     - converges at 0.0986
     - 492,953 um
     - -203.0 / -4,096 ps
     - 1,179

We take 0.70, which has the least TNS and wire and the revert of the
earlier builds.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches (M7 every 2.16 um, M6 every
5.4 um, M5 every 10.8 um, macro straps every 1.08 um), on the same offsets
from the core. The chip's M8 rows stay at y = 21.6 + k x 43.2 um for VDD
and 21.6 um above for VSS, so the 160.9 um die still has four VDD rows
and three VSS rows, and the feed points come from the compact's own final
database into ``signoff/cygnus_ser_compact.sources.toml``.

The south band's current is the same SRAMs' on a core 5.5% narrower, so by
the band formula above its drop on M7 rises by the ratio of the widths
(252.3 / 238.5 = 1.06), from 0.61% (VDD) and 1.13% (VSS) in run r28 to
about 0.65% and 1.2%. Run r28's worst points, 1.60% and 1.82%, lie at the
top edge just west of the ring, where the compact's top VSS band is 30.8 um
long instead of 39.4 um. PDNSim on the trial placement, with r28's
instance powers matched by name and the compact's feed points, gives 1.05%
(VDD) and 1.47% (VSS), worst at the top edge under the north port buffers
(the same method gives 1.53% and 1.97% on r28's placement against
``signoff``'s 1.60% and 1.82%), inside the 2% design figure and the 3%
limit.

Clock root and trunk
~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``cfg_clk`` enter in the pin gap, now 14 um further west,
and each drives one ``BUFx4f`` at its pin. The tree is built as in the first
stepping, with the SRAMs hung on taps afterwards. Run r29 showed two needs,
on release 1.1's RTL:

- With the registers closer together, the tree builder gave the fetch
  unit's gated tree one level fewer than in the first stepping, and its root
  drove sixteen branch buffers over 75 x 38 um of M5 wire (193 ps at their
  inputs at a global route of the tree, 165 ps routed). The branch-point
  buffers beyond 20 um, which the compact took first and the first stepping
  now takes too, restore the level.
- The ``core_clk`` port buffer drove the tree's root 87 um away, and the
  root's input read 95 ps. A BUFx12f halfway along a clock port's trunk
  longer than 40 um brings it under the limit.

With both, a global route of the tree database gives 86.2 ps at the worst
tree buffer input, 3 inputs over 75 ps and 48.1 ps at the registers, against
81.8 ps, 18 and 50.4 ps on the first stepping's tree of that release. A
clock load left over the limit after the route is split by the routed
rounds like a data load (Repair margins). The trunk from the south pin to the sinks' centre is no
longer than before, and the mean insertion at SS came out at 329 ps in
r29, against 393 ps in the first stepping.

Repair aims
~~~~~~~~~~~

Every stage reads the level's SDCs, which are the second stepping's limits
on the first stepping's constraints. With no ECO after it, the compact
repairs with the margins that the first stepping kept for its ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Constraint
     - Repaired to at global route
   * - Data transition
     - 75 ps
     - 60 ps (``-slew_margin 20``)
   * - Hold, SS and FF
     - 10 ps uncertainty
     - 9 ps margin over the uncertainty (19 ps in all, as in the first stepping)
   * - Setup, SS
     - 30 ps uncertainty
     - 5 ps margin over the uncertainty

After detailed routing, the route repair swaps Vt and the three routed
rounds follow on the compact's own route, as in the first stepping
(Repair margins).

Port margin
~~~~~~~~~~~

A top times each level through its views with the port budgets counted
from the mean register arrival, and the views' corrections are the largest
optimism seen against the routed block plus 3 ps (the integration notes,
View corrections). The compact's corrections are measured on its own
database, so each of its port groups needs more than those 3 ps of setup in
the block, counted from the mean. Its own constraints count the budgets
from a register near the mean, which can lie tens of picoseconds from it,
so the repairs cannot see that margin. After the third round, a port margin
stage (``flow/scripts/port_margin.tcl``) times the port paths as the
top-timing check times the block and gives every data cell of a port path
under 10 ps of setup at SS the next faster Vt of the same size. The
flavours share one layout, so no wire changes. The stage stops if a port
path stays under 10 ps, if the worst setup or hold slack at SS or the
registers' worst hold slack at FF falls, or if a pin goes over the
transition limit.
