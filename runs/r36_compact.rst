Run r36: the compact with room under its read pins
==================================================

Run r36 builds the compact derivative of the frozen RTL cab746f with the flow
of commit 583fc7e, in a clone of its own whose build folder shares the
steppings' heavy lock, by ``make compact`` and then its sign-off, first with
``--record`` in a run of its own (``signoff`` refuses ``--release`` with
``--record``) and then as part of the release run.

Cause
-----

Release run r34's compact ended its global route at -367.4 ps of setup on
500 paths from the ``m_axi_rdata`` ports (run record r34). Measured on r34's
databases, the rows under the read pins (x = 20 to 70 um, the top 5.4 um)
were 86 to 100% full after clock repair, while the 256 read data nets
carried 1,307 hold buffers, about five a port. Global route's legalizations
moved 475 of them more than 10 um along those rows (28.5 um at most), and the
router then took 413 nets more than 30 um round the full band, 352 of them
in the bank area (198 um of guide for the 19 um net ``port_net_m_axi_rdata_214_``).
Those detours gave the 29 fF on the port buffer and the 21.8 fF on one hold
buffer of the worst path. With placement parasitics the same database read
only -15 ps, and a fresh full route of it -259.5 ps.

The hold delay sits on the shared branch because repair inserts it at the
port buffer's output. The line banks need a little hold delay too (their
clock arrives at 256.1 ps at FF against the port's reference of 224.5 ps),
and the stream banks about 45 ps.

Two other directions were tried on r34's global route database and dropped:
moving the line banks ahead of hold buffers that they do not need (-262.3 ps
after a fresh route), and a repair after the stage's last legalization
(-157.0 ps and -25.1 ps before legalizing, after which legalization moved
cells 48,700 um in all).

Fix and trials
--------------

The compact keeps a band 4.32 um deep (16 rows) under the read channel's
pins (x = 10.0 to 66.8 um) out of global placement, by a soft blockage at
the floorplan (the plan, Pins). The first stepping sets no band, and its
floorplan database is equal byte for byte with and without the change.

.. list-table::
   :header-rows: 1

   * - End of global route
     - r34
     - Trial by stage scripts
     - Trial by ``make``
   * - Clock repair, setup and hold
     - +12.4 ps, +6.4 ps
     - +9.8 ps, +2.0 ps
     - +9.8 ps, +2.0 ps
   * - Setup; TNS
     - -367.4 ps; -40,855 ps
     - +1.2 ps; 0
     - -1.9 ps; -1.9 ps
   * - Hold
     - +7.1 ps
     - +8.3 ps
     - +7.7 ps
   * - Pins over 75 ps
     - 948
     - 11
     - 22
   * - Worst ``m_axi_rdata`` path, fresh route
     - -217.5 ps
     - +153.1 ps
     - +153.5 ps
   * - Standard cells (hold buffers)
     - 98,695 (5,834)
     - 97,757 (5,761)
     - 97,800 (5,762)

Both trials ran with 4 threads and had no overflow. The trial by ``make``
gave the same databases through the tree stage, and its clock repair gave
another database (the known variation, run record r32). Its miss is one
walker path (``walker.read_bank[0]`` to ``walker.d_bad``) behind a string of
wire buffers. In both trials eleven clock leaf driver inputs of the ungated
registers' tree read 76.0 to 87.6 ps, behind ``clkbuf_2_2_1`` at (47, 59) um,
which drives a leaf 82 um away.

Build
-----

Run r36 took the trial by ``make``'s floorplan to detailed placement
databases, whose stamps equal the flow's, and rebuilt the compact from its
tree stage with the flow of commit 583fc7e (long tree wires get repeaters):

::

   clock repair:   worst slack max 11.2, min 4.6; 11 clock pins over 57 ps by the placement estimate
   global route:   worst slack max -16.8, min 8.8, tns max -20.9, no overflow; 27 clock pins over 57 ps

The setup miss is one path, the job unit's carry chain of thirteen RVT
``AND3x1`` cells from ``job.descriptor[24]`` to ``job.cpl_address_high[23]``,
whose capture clock comes 60 ps before its launch clock; the trial by stage
scripts had the same path at +5.0 ps before its last legalization. The route
repair's Vt swaps and the routed parasitics are left to recover it (the first
stepping gained 12.4 ps from global route to route repair in run r35). The
clock pins over 57 ps are leaf drivers of the ungated registers' tree and of
the fetch unit's extract clock (74.0 ps at worst by the estimate), for the
routed rounds to split. The detailed route was held until the first
stepping's sign-off had the heavy lock, and then started.

::

   detailed route: Total wire length = 589404 um, 0 violations
   route repair:   worst slack max -17.1, min 2.5; 4 Vt swaps; 3 data pins over 75 ps (78.4 ps at worst), 12 clock pins over 57 ps (64.1 ps at worst)

The setup miss did not shrink from global route to route repair, unlike the
first stepping's, and the route repair swaps Vt for transitions and hold
only. The first routed round repairs setup when the worst slack is negative,
splits the clock and data loads over their limits, and was waiting for the
heavy lock behind the second stepping's round 1 when recorded.

Routed rounds
-------------

In the next session the clone was made again at commit 8cfbc28 (the old
clone was gone; its build folder had survived), and ``make compact``
resumed at the rounds with the heavy lock shared with the second stepping:

::

   round 1: 0 data pins over 75 ps, 12 clock pins over 57 ps, hold +2.5, setup -17.1 ps
            12 clock loads buffered halfway along their wires, 3 hold buffers, 1 setup buffer: setup +11.6, hold +2.0 ps
            15 cells added, 22 nets routed; attempt 1 stopped on DRT-1231 at fetch.spare_token[134]/SE,
            attempt 2 at fetch.head_token[87]/SE and fetch.line_bank[1].data[59]/SE, attempt 3 routed (0 markers)
   round 2: 0 data pins over 75 ps, 9 clock pins over 57 ps, hold -3.8, setup +10.5 ps
            9 clock loads split, 12 hold buffers: setup +10.5, hold +2.0 ps; 21 cells, 36 nets, 1 attempt (0 markers)
   round 3: 0 data pins, 0 clock pins over 57 ps, hold +1.9, setup +11.2 ps: nothing left, written unchanged
   fill and GDS: done

The first round closed the setup miss: after its clock-load splits and hold
buffers, its setup repair added one buffer and reported +11.6 ps. Which of
these moved the carry chain's slack was not examined. Each split of a clock load moves the arrival of the
registers behind it, and the port register skew and SRAM leads are judged
only at sign-off. The three attempts of round 1 took about 90 minutes.

Not yet run when recorded: the sign-off (``--record``, then ``--release``)
and the project checks; the record run was waiting for the heavy lock behind
the second stepping's third round.

