Eday-SGE interface
==================

Eday-SGE moves tensor tiles between remote memory, reached over the scale-up
link, and the compute cluster's shared memory. Software writes descriptors to
the command port. The engine reads the remote lines that a descriptor names,
stages them in four slices, and drains each tile, transposed and swizzled if
asked, to shared memory or back to the link as remote writes. This note gives
what is seen at the ports and in the registers. It is the reference for the
testbench and the reference model.

All ports are sampled and driven on the rising edge of ``clk``, except the test
access port, which runs on ``tck``. A transfer on a valid/ready port happens on
an edge where both are 1 before the edge. A byte address is 48 bits, and a
line is 64 aligned bytes. Quarter ``q`` of a line is bytes ``16q`` to
``16q+15``, which are bits ``128q`` to ``128q+127`` of a 512-bit bus.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. 100 MHz during scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low. Sampled by ``clk`` (see Resets).
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[255:0]``
     - in, out, in
     - Command port: descriptors and configuration packets.
   * - ``sts_valid``, ``sts_ready``, ``sts_data[63:0]``
     - out, in, out
     - Status port: completions, rejections and configuration answers.
   * - ``lnk_req_valid``, ``lnk_req_hdr[63:0]``, ``lnk_req_data[511:0]``
     - out
     - Link requests, one per cycle at most, each using one credit.
   * - ``lnk_req_credit``
     - in
     - One request credit returned per cycle in which it is 1.
   * - ``lnk_flush_req``, ``lnk_flush_done``
     - out, in
     - Link flush exchange after a functional reset (see Resets).
   * - ``lnk_cpl_valid``, ``lnk_cpl_tag[7:0]``, ``lnk_cpl_data[511:0]``
     - in
     - Read completions, in any order, one per cycle at most. No ready.
   * - ``smem_valid``, ``smem_ready``, ``smem_addr[25:0]``, ``smem_data[511:0]``
     - out, in, out, out
     - Shared-memory write port. ``smem_addr`` is a line address.
   * - ``pt_in[511:0]``, ``pt_out[511:0]``
     - in, out
     - Pass-through bus of the neighbouring block. ``pt_out`` is ``pt_in``
       delayed by exactly two cycles.
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - IEEE 1149.1 test access port.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - Scan. Both enables are 0 in functional operation.

Command port
------------

A command is one 256-bit word. Bits ``[3:0]`` hold the opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Meaning
   * - 1
     - ``GATHER``
     - Read remote lines and write the resulting tiles to shared memory.
   * - 2
     - ``COPY``
     - Read remote lines and write the resulting tiles to remote memory.
   * - 8
     - ``CFG_WR``
     - Write a configuration register.
   * - 9
     - ``CFG_RD``
     - Read a configuration register.

Every other opcode is rejected with error code 1. Up to 64 accepted
descriptors wait in the descriptor queue, and ``cmd_ready`` is 0 while it is
full. The address generator holds a few more, so the port can take more than
64 before it stops. The number is free. The queue's one port serves the read
of the next descriptor first, so ``cmd_ready`` is also 0 in a cycle in which
the queue is read. A source may withdraw or change a command that has not
been taken.

Descriptor (``GATHER`` and ``COPY``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``opcode``
     - 1 or 2
   * - ``[11:4]``
     - ``id``
     - Returned in the descriptor's status word
   * - ``[13:12]``
     - ``elem``
     - Element size: 0 FP8 (1 byte), 1 BF16 (2 bytes), 2 FP32 (4 bytes)
   * - ``[14]``
     - ``transpose``
     - Transpose each matrix of dimensions 0 and 1
   * - ``[16:15]``
     - ``swizzle``
     - Output quarter swizzle, 0 to 2 (see Output order)
   * - ``[20:17]``
     - ``attr``
     - Link attributes, copied to ``lnk_req_hdr[63:60]``
   * - ``[23:21]``
     - reserved
     - Ignored
   * - ``[71:24]``
     - ``src``
     - Remote byte address of the first element
   * - ``[119:72]``
     - ``dst``
     - Shared-memory byte address (``GATHER``, bits ``[31:0]`` used) or
       remote byte address (``COPY``)
   * - ``[135:120]``
     - ``size0``
     - Bytes per row
   * - ``[147:136]``
     - ``size1``
     - Rows per matrix
   * - ``[159:148]``
     - ``size2``
     - Matrices in dimension 2
   * - ``[171:160]``
     - ``size3``
     - Matrices in dimension 3
   * - ``[199:172]``
     - ``stride1``
     - Bytes between rows
   * - ``[227:200]``
     - ``stride2``
     - Bytes between matrices of dimension 2
   * - ``[255:228]``
     - ``stride3``
     - Bytes between matrices of dimension 3

Element ``(i3, i2, r, b)``, with ``b`` the byte in its row, is read from
``src + i3*stride3 + i2*stride2 + r*stride1 + b``. The engine moves whole
aligned lines only, since neither the link header nor the shared-memory port
has byte enables. A descriptor is rejected, in the first check that fails, if:

.. list-table::
   :header-rows: 1

   * - Code
     - Rule broken
   * - 1
     - Opcode is not 1, 2, 8 or 9
   * - 2
     - ``elem`` is 3
   * - 3
     - ``src``, ``dst``, ``stride1``, ``stride2`` or ``stride3`` is not a
       multiple of 64
   * - 4
     - ``size0`` is 0 or not a multiple of 64, or ``size1``, ``size2`` or
       ``size3`` is 0
   * - 5
     - ``transpose`` is 1 and ``size1`` is not a multiple of the row group
       ``G`` (64 for FP8, 32 for BF16, 16 for FP32)
   * - 6
     - ``swizzle`` is 3

A rejected descriptor moves no data and gets an ``ERROR`` status word.

Tiles
~~~~~

The engine splits a descriptor into tiles of at most 128 lines. Each tile
occupies one of four staging slots from the cycle at which the address
generator takes it, which can be before its first request, until its last
line has been read out.

Without transposition, the descriptor's lines are taken in order of ``b``
(in steps of 64), then ``r``, ``i2`` and ``i3``, and their reads leave in
that order. Each run of 128 lines is a tile, and the last tile may be
shorter.

With transposition, each matrix is cut into tiles of ``G`` rows and ``W``
lines of each row, ``W`` being 2 for FP8, 4 for BF16 and 8 for FP32, so that
a full tile is 128 lines and holds ``G`` rows of 128 elements. The last column
chunk of a matrix may hold fewer lines. The row group changes fastest from
tile to tile, then the column chunk, then ``i2`` and ``i3``. Inside a tile the
line within the row changes fastest, then the row, and their reads leave in
that order.

Output order
~~~~~~~~~~~~

Output is dense from ``dst``. Without transposition, output line ``k`` of the
descriptor is input line ``k`` and goes to ``dst + 64k``. Shared-memory line
addresses wrap at 26 bits.

With transposition, matrix ``m = i3*size2 + i2`` has ``C = size0/e`` columns
of ``e``-byte elements, and its transpose has ``C`` rows of ``size1*e`` bytes.
Output row ``c`` of matrix ``m`` starts at ``dst + m*C*size1*e + c*size1*e``.
Each output line holds ``G`` consecutive elements of one input column, so the
tile of row group ``g`` and column chunk ``k`` writes, for each of its columns
``c``, the line at ``dst + m*C*size1*e + c*size1*e + 64g``. A tile's output
lines leave in order of ``c``.

Swizzle is applied to lines written to shared memory, and not to remote
writes. With line address ``a`` (``smem_addr``), the quarter that belongs at
position ``q`` is placed at position ``q ^ s``, where ``s`` is 0 for swizzle
0, ``a[0]`` for swizzle 1 and ``a[1:0]`` for swizzle 2.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - 8 (``CFG_WR``) or 9 (``CFG_RD``)
   * - ``[11:4]``
     - ``id``
   * - ``[23:16]``
     - Register address
   * - ``[95:64]``
     - Write data (``CFG_WR``)

Other bits are ignored.

A configuration read is answered in command order, without waiting for
descriptors in flight. A configuration write waits in the command port, with
``cmd_ready`` at 0 from the cycle after it is taken, until every earlier
descriptor has sent its ``DONE`` status, and is then executed and
acknowledged. A ``DONE`` counts as sent when it is transferred on the status
port. Commands behind the write wait too. Writes that end in ``CFG_ERR`` wait
in the same way. A ``DONE_COUNT`` read behind a waiting write counts every
``DONE`` that the write waited for.

A write of ``CTRL``, and any write while pause is 1, does not wait. It is
executed at once, in command order, since a write that waited could wait
for good on descriptors that pause holds back.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x5C6E0001
     - Block identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - Bit 0: pause. No new tile takes a slot while it is 1. Tiles that
       hold a slot complete. Other bits read as 0. While pause is 1, software
       must keep the queue from filling, because ``cmd_ready`` is 0 while it
       is full and the write that clears pause could not be taken.
   * - 0x02
     - ``DROPPED``
     - RO
     - 0
     - Completions dropped outside reset, saturating at 0xFFFFFFFF
   * - 0x03
     - ``REJECTED``
     - RO
     - 0
     - ``ERROR`` words sent, wrapping at 2^32. A word counts from the
       second cycle after its transfer.
   * - 0x04
     - ``DONE_COUNT``
     - RO
     - 0
     - ``DONE`` words sent, wrapping at 2^32. A word counts from the
       second cycle after its transfer.
   * - 0x05
     - ``STATE``
     - RO
     - 0
     - Bits ``[3:0]``: one bit per slot in use. Bits ``[12:4]``: tags
       outstanding. Bit 16: 1 from the release until ``lnk_flush_done``
       falls at the end of the flush exchange. Other bits read as 0.

A write to a read-only or absent register, or a read of an absent register,
gets a ``CFG_ERR`` status word and changes nothing.

Status port
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - Kind: 1 ``DONE``, 2 ``ERROR``, 3 ``CFG_DATA``, 4 ``CFG_ACK``,
       5 ``CFG_ERR``
   * - ``[11:4]``
     - ``id`` of the command
   * - ``[15:12]``
     - Error code (``ERROR``), else 0
   * - ``[23:16]``
     - Register address (configuration kinds), else 0
   * - ``[63:32]``
     - Register data (``CFG_DATA``), number of lines of the descriptor
       (``DONE``, low 32 bits, the same for ``GATHER`` and ``COPY``), else 0

Bits that no field names are 0.

``DONE`` is sent once the last line of the descriptor has been accepted by
shared memory or has left on the link. ``DONE`` words come in descriptor
order. ``ERROR``, ``CFG_DATA``, ``CFG_ACK`` and ``CFG_ERR`` come in command
order among themselves. The order between a ``DONE`` and these other words
is free. While ``sts_ready`` is 0, the engine holds ``sts_valid`` and
``sts_data``, and the command port stops when its status buffer is full.

Link port
---------

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``lnk_req_hdr``
     - Field
   * - ``[41:0]``
     - Line address (byte address bits ``[47:6]``)
   * - ``[49:42]``
     - Tag (reads), 0 for writes
   * - ``[50]``
     - 1 for a write, 0 for a read
   * - ``[51]``
     - 1 on the last read of a ``GATHER`` and on the last write of a
       ``COPY``, else 0
   * - ``[59:52]``
     - Descriptor ``id``
   * - ``[63:60]``
     - ``attr`` of the descriptor

A write carries its 64 bytes on ``lnk_req_data``. A read drives
``lnk_req_data`` to 0. Every request uses one credit, and the engine never
sends a request without one. Reads and remote writes share the credits. A
remote write has its credit and its request cycle reserved when its line is
read from staging, and a reserved cycle has priority over a new read, so a
write line is never held back.

After a functional reset the engine holds no credit. The link layer returns
credits as single-cycle pulses on ``lnk_req_credit``, first its whole count
after the flush exchange and later one for each request that it has taken
from its buffer. The link layer's credit count is 1 to 1,023.

Completions
~~~~~~~~~~~

A completion carries the tag of an outstanding read and the 64 bytes of its
line. Completions may arrive in any order and at any rate up to one per cycle.
A completion is dropped if it arrives while the core is in reset, during the
flush exchange or the quiet window after it, or with a tag that is not
outstanding. Drops outside reset are counted in ``DROPPED``, which is itself
held at 0 in reset. Each tag is outstanding from its request until
its completion has been taken, and tags are handed out in increasing order,
modulo 256. A request waits if the next tag is still outstanding.

The completion of a line is written to staging six cycles after it is seen
at the ports, and the tile is full after the write of its last line.

Shared-memory port
------------------

``smem_valid``, ``smem_addr`` and ``smem_data`` are held while ``smem_ready``
is 0. Lines leave in the output order above. The drain switches between
shared memory and the link only when no line for the other target is
waiting, so lines of consecutive tiles leave in tile order on each port.

Pass-through bus
----------------

``pt_out`` at an edge equals ``pt_in`` two edges earlier. The bus is not reset
and is unaffected by every reset and mode, except scan shift.

Resets
------

``rst_n`` resets the core domain. It is sampled by ``clk`` through three
flip-flops, so both its assertion and its release act on the third edge
after the change. ``rst_n`` must stay low for at least 16 cycles of ``clk``,
with ``clk`` running, which covers the synchronizer and the deepest pipeline
that the reset clears (the completion path and the drain read loop). From the
edge at which the synchronized reset is asserted, ``cmd_ready``,
``sts_valid``, ``lnk_req_valid``, ``smem_valid`` and ``lnk_flush_req`` are 0,
and all state except the pass-through bus and the test access port is
cleared. Every queued descriptor, staged line and outstanding tag is lost,
with no status word.

After release the engine raises ``lnk_flush_req``. The link layer then
completes or discards every request taken before, returns no completion for
them afterwards, and answers with ``lnk_flush_done`` at 1. The engine then
drops ``lnk_flush_req``, and the link layer drops ``lnk_flush_done`` and
returns its credits. The engine issues no tag until the exchange has ended
and 256 cycles have passed since the release, and the tag counter starts
again at 0. Credits and completions seen in reset or while ``lnk_flush_req``
or ``lnk_flush_done`` is 1 are ignored. The link layer answers every rise of
``lnk_flush_req`` and returns its whole credit count after every exchange, so
outside an exchange the engine's credits, the credits still owed, the link's
occupied buffers and any reserved write always add up to the link's count. If
a core reset interrupts an exchange, a ``lnk_flush_done`` still at 1 after the
release answers the new request. This is safe because the engine has sent no
request since the reset. The command
port accepts commands from the first edge after the synchronized release, and
descriptors wait in the queue until requests can be issued.

``trst_n`` resets the test access port asynchronously, with or without
``tck``, to Test-Logic-Reset with ``IDCODE`` selected. It has no minimum
length beyond the cell's pulse width, 1 ns. Hold ``tms`` at 1 while
``trst_n`` rises, as IEEE 1149.1 recommends. The BIST select then falls, and
reaches the core clock through a two-flip-flop synchronizer. A reset of the
test access port alone leaves the core running, unless a BIST was in
progress, in which case the core leaves its BIST hold and is cleared by that
hold.

While the BIST select is 1, the functional logic of both levels is held in
reset, as by ``rst_n``, and runs the flush exchange when the select falls. The
hold starts at most 16 cycles of ``clk`` after the rising ``tck`` edge that
leaves Update-DR, at any ``tck`` up to 50 MHz.

Test access port
----------------

The instruction register is 4 bits and loads ``IDCODE`` (0001) on reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0000
     - ``EXTEST``
     - Bypass (the engine has no boundary scan)
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x15C6E0B5 (bit 0 is 1)
   * - 0100
     - ``MBIST_CTRL``
     - 2 bits: bit 0 BIST select, bit 1 start
   * - 0101
     - ``MBIST_STAT``
     - 36 bits: bit 0 done, bits ``[35:1]`` fail, one per macro
   * - 1111
     - ``BYPASS``
     - 1 bit

Other codes select bypass. ``MBIST_CTRL`` updates on Update-DR and captures
its own value.

Memory BIST
-----------

A BIST run starts on an update of ``MBIST_CTRL`` that raises start with
select 1. Select may rise in the same update. Every macro is tested
in parallel by a March C- test at the core clock: the 32 banks of the slices,
the two tag-table macros and the descriptor queue. ``MBIST_STAT`` bit 0 is
done, and bits 1 to 32 are the fail bits of bank ``b`` of slice ``s`` at bit
``1 + 8s + b``, bit 33 and 34 the tag-table macros (tags 0 to 127, then 128
to 255) and bit 35 the descriptor queue. A result is a pass only when done is
1 and every fail bit is 0. Writing select 0 ends BIST mode and clears done
and fail. The march runs twice, on a solid and on a checkerboard background,
so ``done`` rises 2,562 cycles of ``clk`` after the run starts, plus the
synchronizer and lane register delays.

A new rise of start while select stays 1 (start written 0, then 1), during a
run or after one, starts the march again from its beginning. Done and every
fail bit clear, and done rises 2,562 cycles after the new start. A
``rst_n`` during BIST mode also clears done and fail, and a run does not
start again until start rises again. After any of these clears, a capture
of ``MBIST_STAT`` reads either the finished result or done 0, and reads done
0 from the fourth rising ``tck`` edge after the clear.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A tag whose completion arrives while its line is not yet written
     - Each tag has one outstanding read, so no two completions share a tag.
       A tag is reused only after its completion has been taken.
   * - A completion for a tag that is free
     - Dropped and counted in ``DROPPED``
   * - A slot being drained and the next tile for that slot
     - The slot is free only after the last bank read of its drain, so the
       next tile's first write never meets an unread line.
   * - Queue push and queue read in the same cycle
     - The read wins, and ``cmd_ready`` is 0 for that cycle.
   * - A reserved remote-write cycle and a new read on the request port
     - The write leaves, and the read waits.
   * - Credits wanted by a remote-write line and a read in the same cycle
     - The remote write takes the credit.
   * - A configuration write and descriptors in flight
     - The write waits until every earlier descriptor is done, except a
       write of ``CTRL`` and any write while pause is 1, which are executed
       at once.
   * - ``DONE`` and configuration answers on the status port
     - Order free between the two kinds, ordered within each.
   * - Tiles of two descriptors
     - Tiles take slots in order, fill in any order and drain in the order
       in which they took their slots.
