Cygnus-SER integration notes
============================

These notes are for the chip's top-level team. The block is placed eight
times, once for each engine, and every copy is identical.

Clocks and resets
-----------------

``core_clk`` is the host fabric's 1.0 GHz clock, and ``cfg_clk`` is the
100 MHz configuration clock, asynchronous to it. Both enter on the south
edge. ``core_rst_n`` and ``cfg_rst_n`` are asynchronous, asserted low, and
must stay asserted for the minimum lengths in *Cygnus-SER interface*,
section Resets.

``core_rst_n`` is also the reset of the block's two AXI interfaces, so the
fabric switch must reset its side of both interfaces with it. Outstanding
transactions are dropped at both ends, and the job in flight gets no
completion. The job queue manager must treat that job as lost.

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

Port budgets count from the mean clock arrival at the block's registers.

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

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, every
21.6 um. The block's static IR figures assume that the chip's M8 straps cross
them every 43.2 um, with ``VDD`` at y = 21.6 um + k x 43.2 um and ``VSS``
21.6 um above each, and that the chip's grid holds the M8 straps at the
nominal supply. Any drop of the chip's grid above M8 adds to the block's
figure, and the two together must stay within the chip's budget.
