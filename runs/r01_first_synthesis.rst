r01 First synthesis
===================

The first synthesis of the full RTL (ORFS Yosys, WC corner, ``LINE_COUNT``
4) gave 94,330 cells, nearly twice the planned 50,000. Counting flip-flops by
unit showed where they were:

::

   7569 fetch
   2513 encoder
   1325 shifter
    900 walker
    834 ring
    594 frames

The fetch unit's stream buffer held sixteen 256-bit beats for bursts of
eight beats, and each line and ring entry sat behind wide multiplexers. Its
bursts were cut to four beats within an aligned 128-byte group, which the
interface note still allows, and the stream buffer to eight beats. Sixteen
outstanding four-beat bursts still cover the bench's 20 to 60 cycle latency.
The next synthesis (r02) gave 63,262 cells.

Not checked in this run: timing, since the netlist was only counted.
