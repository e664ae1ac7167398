Cygnus-SER interface
====================

Cygnus-SER serializes one object graph per job into protocol-buffer wire
format. It reads the object graph through an AXI4 read port, walks the
message type's schema from its own tables, and writes the message downward
through an AXI4 write port so that the last byte of the message lands just
below the buffer end. This note gives everything that is seen at the ports
and registers. The reference model in ``model/`` follows it exactly.

Ports
-----

Every data port is synchronous to the clock given in the table, and every
vector is little-endian in bit order (bit 0 is the least significant).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low; also the reset of both AXI interfaces
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 100 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration reset, asserted low
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - core
     - Job descriptor handshake
   * - ``job_data``
     - in
     - 128
     - core
     - Job descriptor
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - core
     - Completion handshake
   * - ``cpl_data``
     - out
     - 128
     - core
     - Completion
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - core
     - Read address handshake
   * - ``m_axi_araddr``, ``m_axi_arlen``
     - out
     - 48, 8
     - core
     - Read address and burst length less one
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - core
     - Read data handshake
   * - ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 256, 2, 1
     - core
     - Read data, response and last beat
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - core
     - Write address handshake
   * - ``m_axi_awaddr``, ``m_axi_awlen``
     - out
     - 48, 8
     - core
     - Write address and burst length less one
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - core
     - Write data handshake
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 256, 32, 1
     - core
     - Write data, byte strobes and last beat
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - core
     - Write response handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - core
     - Write response
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - cfg
     - Register access request and acknowledge (four-phase levels)
   * - ``reg_we``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - cfg
     - Byte address of a 32-bit register
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - cfg
     - Write and read data
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable; opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - both
     - Test mode; the reset synchronizers pass the reset pins straight through
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - Scan chains: bits 0 to 7 on ``core_clk``, bit 8 on ``cfg_clk``

``scan_en`` and ``test_mode`` must be 0 in functional operation. Before the
chains are stitched, ``scan_out`` is held at 0.

AXI4 master
-----------

Both channels use a single ID, so responses return in order. The fields that
the block keeps constant are not ports.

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
     - 4'b0011 (normal, non-cacheable, bufferable)
   * - ``ARPROT``, ``AWPROT``
     - 3'b000
   * - ``ARLOCK``, ``AWLOCK``, ``ARQOS``, ``AWQOS``, ``ARREGION``,
       ``AWREGION``
     - 0

Every read and write address is 32-byte aligned. A read burst stays within
an aligned 128-byte group, so ``arlen`` is at most 3, and a write burst never
crosses a 256-byte boundary, so ``awlen`` is at most 7. At most 16 reads
and 16 writes are outstanding. ``m_axi_rresp`` or ``m_axi_bresp`` other than
OKAY (0) is an error. ``m_axi_wstrb`` is set exactly on the bytes of the
message, so no byte outside the buffer is ever written.

Reads are made only of 32-byte lines that hold a byte that the job needs:

- a line of the object memory that holds a presence word, a slot, a pointer or
  a scalar field, read as a single beat;
- the lines that hold a string, a bytes field or a packed array, read in
  bursts of up to four beats from the highest burst to the lowest.

A line that stays in the line buffer is not read again within a job, and a
job whose object lines (the first kind above) fit in the line buffer, which
holds four, reads each of them as a single beat once. The line buffer is
emptied at the start of each job.

Jobs
----

A job is accepted when ``job_valid`` and ``job_ready`` are both high at a
rising edge of ``core_clk``. Once ``job_valid`` is high, ``job_valid`` and
``job_data`` are held until the job is accepted. ``job_data`` is laid out as
follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - Buffer end ``E``: the address just above the message's last byte
   * - 95:48
     - Root object address; bits 50:48 (address bits 2:0) must be 0
   * - 118:96
     - Buffer size ``S`` in bytes; the buffer is ``[E - S, E)``
   * - 127:119
     - Message type ``T`` (0 to 511)

One job runs at a time, and a job stays active until its completion has been
taken. ``job_ready`` is high exactly when no job is active, no table access is
pending in the core and the core copy of ``intake_hold`` is 0. That copy is
held at 1 through a core reset and for a few cycles after it, as given under
Resets. If the job or a table access is the last of these to clear,
``job_ready`` rises in the cycle after the completion is taken or the core
completes or abandons the access. If the hold is the last, ``job_ready`` rises
by the fourth ``core_clk`` edge after the acknowledge of the ``CONTROL`` write
that releases it, or at the edge from which the core copy follows ``CONTROL``
after a core reset, if that is later.

When the job ends, the block presents a completion and holds it until
``cpl_ready`` is high. ``cpl_data`` is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - Start address ``E - L`` on success, ``E`` on an error
   * - 71:48
     - Message length ``L`` in bytes on success, 0 on an error
   * - 79:72
     - Status
   * - 88:80
     - Message type ``T`` of the job
   * - 127:89
     - 0

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Cause
   * - 0
     - ``OK``
     - The message is in ``[E - L, E)``
   * - 1
     - ``OVERFLOW``
     - A byte would have been placed below ``E - S``
   * - 2
     - ``READ_ERROR``
     - A read that the job needed returned an error response
   * - 3
     - ``WRITE_ERROR``
     - A write returned an error response and no other error occurred
   * - 4
     - ``FRAME_OVERFLOW``
     - A submessage would have needed a 129th frame
   * - 5
     - ``BAD_OBJECT``
     - The root address is zero or not 8-byte aligned, or a present submessage
       pointer or element pointer is zero or not 8-byte aligned
   * - 6
     - ``BAD_SCHEMA``
     - The job's header, a child type's header or a present field's
       descriptor is not valid

Apart from ``WRITE_ERROR``, the status is the first error in the walk order
defined below. ``WRITE_ERROR`` is reported only when the walk ended without
an error. After ``WRITE_ERROR``, every byte of the message has been written
once with exact strobes, as on success. After the other errors, the contents
of the buffer are undefined, but no byte outside ``[E - S, E)`` is written.
Every write burst that was issued is completed, every outstanding read beat is
accepted and dropped, and every write response is collected before the
completion is presented, so nothing of a failed job reaches the next one.

Schema tables
-------------

Message headers
~~~~~~~~~~~~~~~

The header table has 512 entries of 32 bits, one for each message type.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - First descriptor index ``F``
   * - 22:11
     - Field count ``N`` (0 to 2048)
   * - 30:23
     - Reserved, 0
   * - 31
     - Valid

A header is valid when bit 31 is set and ``F + N <= 2048``. The fields of the
type are the descriptors ``F`` to ``F + N - 1``. The field at position ``p``
(``0 <= p < N``) is descriptor ``F + p``. The message's fields appear on the
wire in position order, so the walk takes them from ``N - 1`` down to 0.

Field descriptors
~~~~~~~~~~~~~~~~~

The descriptor table has 2,048 entries of 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 28:0
     - Field number (1 to 2^29 - 1)
   * - 33:29
     - Kind, as in the table below
   * - 34
     - Repeated
   * - 35
     - Packed
   * - 51:36
     - Offset of the field's slot within the object, in bytes
   * - 60:52
     - Child message type, for kind ``message``
   * - 62:61
     - Reserved, 0
   * - 63
     - Valid

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Memory width
     - Wire type
     - Encoding
   * - 1
     - ``double``
     - 8
     - 1
     - 8 bytes as stored
   * - 2
     - ``float``
     - 4
     - 5
     - 4 bytes as stored
   * - 3
     - ``int64``
     - 8
     - 0
     - varint of the 64-bit value
   * - 4
     - ``uint64``
     - 8
     - 0
     - varint of the 64-bit value
   * - 5
     - ``int32``
     - 4
     - 0
     - varint of the value sign-extended to 64 bits
   * - 6
     - ``fixed64``
     - 8
     - 1
     - 8 bytes as stored
   * - 7
     - ``fixed32``
     - 4
     - 5
     - 4 bytes as stored
   * - 8
     - ``bool``
     - 1
     - 0
     - one byte, 1 if the stored byte is not zero, else 0
   * - 9
     - ``string``
     - 16 (slot)
     - 2
     - length varint, then the bytes
   * - 11
     - ``message``
     - 8 (pointer)
     - 2
     - length varint, then the child message
   * - 12
     - ``bytes``
     - 16 (slot)
     - 2
     - length varint, then the bytes
   * - 13
     - ``uint32``
     - 4
     - 0
     - varint of the value zero-extended to 64 bits
   * - 14
     - ``enum``
     - 4
     - 0
     - as ``int32``
   * - 15
     - ``sfixed32``
     - 4
     - 5
     - 4 bytes as stored
   * - 16
     - ``sfixed64``
     - 8
     - 1
     - 8 bytes as stored
   * - 17
     - ``sint32``
     - 4
     - 0
     - varint of the 32-bit zigzag code ``(n << 1) ^ (n >> 31)``
   * - 18
     - ``sint64``
     - 8
     - 0
     - varint of the 64-bit zigzag code ``(n << 1) ^ (n >> 63)``

The kind numbers are those of the protocol-buffer descriptor types. A
descriptor is valid when bit 63 is set, the field number is not 0, the kind
is one of the table, packed is set only with repeated on a scalar kind, and,
for kind ``message``, the child type is any value (its header is checked when
the child is entered). Only descriptors of present fields are checked.

Each record starts with the key, the varint of ``(field number << 3) | wire
type``. A packed field has wire type 2.

Object memory
-------------

An object is 8-byte aligned. Its first bytes are the presence bitmap. Bit
``p`` of the bitmap (the field at position ``p``) is bit ``p mod 64`` of the
64-bit little-endian word at ``base + 8 * (p div 64)``. A field is written
only when its presence bit is set. The host sets the bit of a repeated field
only when its count is not zero. A set bit with a count of zero is legal and
writes nothing, but the engine learns that only from the count, so the
enclosing submessage's close may then come later than the bound in the plan.

The field's slot is at ``base + offset``, where the engine first clears the
offset's low bits to the slot's alignment: the memory width for a scalar
field that is not repeated (1, 4 or 8 bytes) and 8 for every other slot. The
schema must keep slots clear of the bitmap.

.. list-table::
   :header-rows: 1

   * - Field
     - Slot
   * - Scalar, not repeated
     - The value, little-endian, at its memory width
   * - ``string`` or ``bytes``, not repeated
     - Data address (8 bytes, bits 47:0 used), then length (8 bytes, bits
       23:0 used)
   * - ``message``, not repeated
     - Pointer to the child object (8 bytes, bits 47:0 used)
   * - Repeated, any kind
     - Array address (8 bytes, bits 47:0 used), then element count (8 bytes,
       bits 23:0 used)

The elements of an array are contiguous. A scalar element has its memory
width, and the array address's low bits are cleared to that width. A
``string`` or ``bytes`` element is a 16-byte slot as above, and a ``message``
element is an 8-byte pointer; for both the array address's bits 2:0 are
cleared. Unused address bits are ignored.

Wire format
-----------

The block writes the records of the message in position order, and the
elements of a repeated field in array order, exactly as a conforming encoder
writes them in that order:

- A scalar field, or each element of a repeated scalar field that is not
  packed, is its key and its encoding.
- A ``string`` or ``bytes`` field, or each element of a repeated one, is its
  key, the varint of its length and its bytes. A length of zero gives the key
  and a single zero byte.
- A ``message`` field, or each element of a repeated one, is its key, the
  varint of the child's length and the child's records.
- A packed field is its key with wire type 2, the varint of the payload's
  length and the encodings of every element in array order. A packed field
  with a count of zero writes nothing.

Varints are the shortest form, seven bits a byte, least significant group
first. The message ``[E - L, E)`` holds the root's records, and nothing
precedes or follows them.

Walk order
----------

The block produces the message last byte first. Errors are ranked by the
order of this walk, which the reference model follows step by step.

1. Job start: the root header is checked (``BAD_SCHEMA``), then the root
   address (``BAD_OBJECT``).
2. Object entry: the presence words of the object are read from word 0 up to
   word ``ceil(N / 64) - 1`` (``READ_ERROR``).
3. Fields from position ``N - 1`` down to 0, present ones only. For each, the
   descriptor is checked (``BAD_SCHEMA``), then:

   - a scalar: its value is read (``READ_ERROR``), then its record is placed
     (``OVERFLOW``);
   - ``string`` or ``bytes``: the data address, then the length, are read,
     then the data lines are taken from the highest to the lowest; for each
     line, it is read (``READ_ERROR``) and its bytes of the string are placed
     (``OVERFLOW``); then the length varint and key are placed together
     (``OVERFLOW``);
   - ``message``: the pointer is read (``READ_ERROR``) and checked
     (``BAD_OBJECT``), a frame is taken (``FRAME_OVERFLOW``), the child's
     header is checked (``BAD_SCHEMA``), the child is walked from step 2, and
     its length varint and key are placed together (``OVERFLOW``);
   - repeated, not packed: the array address, then the count, are read, and
     each element from the last to the first is done as its single field
     above, a ``message`` element's pointer being read from the array;
   - packed: the array address, then the count, are read, then the array's
     lines are taken from the highest to the lowest; for each line, it is
     read (``READ_ERROR``) and the encodings of its elements are placed from
     the last element to the first (``OVERFLOW``); then the length varint
     and key are placed together (``OVERFLOW``).

A placement overflows when the bytes placed so far, itself included, exceed
``S``. The root message has no frame, so nesting can reach 128 submessages
below the root, and the 129th is ``FRAME_OVERFLOW``.

Registers
---------

The register port is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high after a read. The host then lowers ``reg_req``, the block lowers
``reg_ack``, and the host may raise ``reg_req`` again only after it has seen
``reg_ack`` low. Addresses are byte addresses of 32-bit words, and bits 1:0
are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x0000``
     - ``CONTROL``
     - R/W
     - ``0x1``
     - Bit 0 ``intake_hold``: while 1, no new job is accepted once the
       current one completes. After a write that sets it, ``job_ready`` is
       low from the fourth ``core_clk`` edge after the ``cfg_clk`` edge at
       which the write is acknowledged, when the two edges do not coincide
   * - ``0x0004``
     - ``STATUS``
     - R
     -
     - Bit 0 ``idle``: no job active and no completion waiting, with the
       intake held; bit 1 ``core_ready``: the core domain is out of reset.
       During a core reset, ``STATUS`` reads ``core_ready`` 0 and ``idle`` 1,
       except that ``idle`` can still read 0 in the first ``cfg_clk`` cycle
       in which ``core_ready`` reads 0
   * - ``0x0008``
     - ``ID``
     - R
     - ``0x43534552``
     - Block identifier
   * - ``0x1000`` to ``0x17FC``
     - ``HEADER[T]``
     - R/W
     -
     - Header of type ``T`` at ``0x1000 + 4 * T``
   * - ``0x4000`` to ``0x7FFC``
     - ``DESC[i]``
     - R/W
     -
     - Descriptor ``i``: low word at ``0x4000 + 8 * i``, high word at
       ``0x4000 + 8 * i + 4``

Other bits of ``CONTROL`` and ``STATUS`` read as 0 and ignore writes, and so
do other addresses. ``CONTROL``, ``STATUS`` and ``ID`` are in the ``cfg_clk``
domain. An access to them, a descriptor low-word write and an access to an
address with no register are acknowledged without a crossing. Such an access
is acknowledged at the first ``cfg_clk`` edge that samples ``reg_req``, but
not before the third ``cfg_clk`` edge after the acknowledge of the previous
table access, because the block first waits for that acknowledge to fall
through its synchronizer. A configuration reset adds no wait, as the
acknowledge of an access that it abandons falls within the minimum reset
length. ``reg_ack`` falls at the first ``cfg_clk`` edge that samples
``reg_req`` low. ``STATUS`` bits are synchronized from the core domain and lag
it by up to three ``cfg_clk`` cycles.

Table access
~~~~~~~~~~~~

An access to ``HEADER`` or ``DESC`` crosses into the core domain and waits
there until no job is active. While it waits, ``job_ready`` is low, so an
access never meets a running job. A queued job that has not been accepted
waits behind the access.

A descriptor is written low word first: a write of the low word is held in a
staging register in the ``cfg_clk`` domain and acknowledged there, and a
write of the high word stores the staged low word and the high word
together. A read of either word reads the table. The staging
register is not cleared by a read or by either reset, and a high-word write
without a preceding low-word write stores whatever the staging register
holds.

Tables keep their contents through either reset. Software changes a schema
while jobs may queue as follows: set ``intake_hold``, poll ``STATUS.idle``
until it reads 1, write the tables, then clear ``intake_hold``.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table access while a job runs
     - The access completes after the job's completion has been taken; the
       job is unaffected
   * - Table access and ``job_valid`` together, no job active
     - ``job_ready`` falls at the fourth ``core_clk`` edge after the
       ``cfg_clk`` edge that first samples ``reg_req``, when the two edges do
       not coincide. A job not accepted before that edge waits until the
       access completes. A job accepted at an earlier edge runs first, and
       the access waits until its completion has been taken. Either order
       is allowed for a job offered before that edge
   * - Descriptor written as two words while jobs queue without the hold
     - Undefined mixture possible; software must use ``intake_hold``
   * - Read of a table entry written by the previous access
     - Returns the new value
   * - ``cpl_ready`` low
     - The completion is held; no new job is accepted until it is taken
   * - Read error during a stream
     - The job ends with ``READ_ERROR`` after the drain
   * - Write error on any burst
     - The job ends with ``WRITE_ERROR`` after every byte has been written,
       unless the walk ended on an error

Resets
------

Each reset is an asynchronous input, asserted low. Inside, each goes through
a synchronizer followed by two ordinary flops, so that both assertion and
release reach the logic on clock edges. Every clock gate in front of a
register with a reset is forced open while its domain's internal reset is
asserted, except the one that holds the table-access read data. The gates of
the encoder's stages, the shifter's staging and beat registers and the
ring's entries clock only data registers without a reset, and are not
forced open.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The job in flight (no completion is given), the line and stream
       buffers, the frame stack, the staging ring, every AXI channel and a
       table access that the core has not completed
     - Schema tables, the descriptor staging register, ``CONTROL``, the
       acknowledge and read data of a completed table access
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles and 16 ``core_clk`` cycles
     - ``CONTROL`` (to ``intake_hold`` = 1), the configuration side of the
       register-port handshake
     - Schema tables, the descriptor staging register and the core domain,
       apart from an unperformed table access, which is abandoned, and the
       core copy of ``intake_hold``, which is set (below)

The internal reset of a domain is asserted from the second edge of its clock
after the pin falls until the fourth edge after the pin rises. From the third
edge after ``core_rst_n`` falls until the fourth edge after it rises,
``job_ready``, ``cpl_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` are low, and no table
access is performed. A table access that the core completed before its reset
is still acknowledged, also during the reset, with its own read data. From the third edge after ``cfg_rst_n`` falls
until the fourth edge after it rises, ``reg_ack`` is low. A transfer in the
first cycles after a pin falls completes as usual, because the logic behind
the port has not yet seen the reset.

``core_rst_n`` is also the AXI interface's reset, so the
fabric must reset its side of both AXI interfaces with it: outstanding
transactions are dropped at both ends.

A reset of one domain alone leaves the other able to finish:

- After a core reset, a table access whose request is still high and that
  the core had not completed before the reset is done again from the start.
  This is harmless because a table access has no side effect beyond its own
  write. It is performed before any job offered through the reset is
  accepted. An access that the core had completed is not done again, and its
  read data is kept.
- After a configuration reset, the core side abandons an access that it has
  not yet performed as soon as it sees the request low. It takes the address
  and data from the configuration side only when it performs the access. The
  configuration side starts no request until it sees the acknowledge low. The
  host may keep ``reg_req`` high through a configuration reset. The block then
  takes the request as a new access when the reset ends, and a write is
  performed then even if it was performed before the reset.
- The core copy of ``intake_hold`` resets to held and follows ``CONTROL``
  from the ninth ``core_clk`` edge after ``core_rst_n`` rises, so a core
  reset never releases the hold. A configuration reset sets the hold.
