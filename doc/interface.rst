Shinyanga-DDP interface
=======================

This is what you see at the ports and registers of ``shinyanga_ddp``. The
data formats (headers, table entries, completions, error codes) are in
*Shinyanga-DDP specification*, sections Segments, Tables, Checks and
Completions.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - Fabric reset, active low
   * - ``sensor_clk``
     - in
     - 1
     -
     - Monitor clock, 50 MHz
   * - ``sensor_rst_n``
     - in
     - 1
     -
     - Monitor reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - 0 in function; 1 during scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - each chain's clock
     - Scan chains 0 to 7
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1 each
     - ``clk``
     - Receive handshake
   * - ``rx_data``
     - in
     - 256
     - ``clk``
     - Beat, byte ``i`` in bits ``8*i+7:8*i``
   * - ``rx_stream``
     - in
     - 10
     - ``clk``
     - Stream of the beat
   * - ``rx_first``, ``rx_last``
     - in
     - 1 each
     - ``clk``
     - First and last beat of a segment
   * - ``rx_offset``
     - in
     - 5
     - ``clk``
     - First beat: byte at which the DDP header starts
   * - ``rx_bytes``
     - in
     - 6
     - ``clk``
     - Segment bytes in the beat, 1 to 32
   * - ``rx_length``
     - in
     - 16
     - ``clk``
     - First beat: segment bytes from the header's first byte
   * - ``post_valid``, ``post_ready``
     - in, out
     - 1 each
     - ``clk``
     - Receive-post handshake
   * - ``post_index``
     - in
     - 10
     - ``clk``
     - Descriptor table index
   * - ``post_data``
     - in
     - 128
     - ``clk``
     - Descriptor
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - 1 each
     - ``clk``
     - Placement handshake
   * - ``wr_addr``
     - out
     - 64
     - ``clk``
     - Host byte address, bits 4:0 always 0
   * - ``wr_data``
     - out
     - 256
     - ``clk``
     - Byte ``i`` goes to ``wr_addr + i``
   * - ``wr_strb``
     - out
     - 32
     - ``clk``
     - Byte enables, never 0
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1 each
     - ``clk``
     - Completion handshake
   * - ``cpl_data``
     - out
     - 128
     - ``clk``
     - Completion
   * - ``ft_in``, ``ft_out``
     - in, out
     - 544 each
     - ``clk``
     - Transmit read data, ``ft_out`` is ``ft_in`` two cycles later
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs

Every port is registered inside, and ``rx_ready``, ``post_ready``, and the
flow control behind ``wr_ready`` and ``cpl_ready`` use two-entry skid
buffers, so no port has a combinational path to another. A transfer takes
place in a cycle in which valid and ready are both 1. ``rx_valid`` and
``post_valid`` may fall again before a transfer. Once ``wr_valid`` or
``cpl_valid`` is asserted, it and its data hold until the transfer.

Receive
-------

The offload engine sends the beats of one segment back to back in stream
order, first beat with ``rx_first`` and last with ``rx_last`` (both on a
one-beat segment). ``rx_offset`` and ``rx_length`` are read on the first
beat alone. The beats of one segment may be spread out by ``rx_valid``
gaps. A beat that is not the last is full to byte 31.

``rx_ready`` is 0 while the core is in reset, while the two-entry skid
buffer behind it is full, and, when the next beat opens a segment, while
the placement backlog would start that segment's first write more than
14 cycles later, and while an AHB context access waits for its tracker
slot. Beats wait in the skid buffer while no tracker slot is free and
while the staging buffer is full, so ``rx_ready`` falls one or two cycles
after such a stall begins.

Placement
---------

Placement writes leave in segment order, across all streams, and in
payload order within a segment. A write covers one aligned 32-byte line
of host memory and never crosses a page. A segment needs one write for
each line its payload touches. A segment that fails a check places
nothing.

Completion
----------

Completions leave in segment order, each only after every placement write
of its own segment and every earlier one has been accepted at ``wr_*``.
The queue in front of the completion port holds four, and the port's
two-entry skid buffer two more, so up to six completions wait. While five
wait, the last placement write of the next segment that needs one, or the
drop of a failed one, can be held, and while six wait it is held, until
one leaves. No completion is lost.

Receive-post
------------

A descriptor accepted at cycle N is written to the descriptor table by
cycle N + 4. It is seen by every segment whose first beat is accepted at
cycle N or later. Software posts a descriptor before it can be needed, so
which of a post and a descriptor read in one cycle goes first is free
only for a descriptor that no message of its ring can reach yet. A
posted descriptor must not be written again before the message that
takes it has completed. Placement still follows the descriptor as read
at the segment's check stage if it is, but the first-write limit can be
missed by a cycle, because the admission count took the old buffer's
lane (*Shinyanga-DDP specification*, Pipeline).

AHB registers
-------------

The slave decodes ``haddr[11:0]``. Every register is 32 bits wide. A
transfer with ``hsize`` other than a word, or an address that is not word
aligned, gets a two-cycle ERROR response and has no effect. An address
with no register reads 0 and ignores writes. Only ``TABLE_COMMAND``, and
a transfer recorded in the two ``hclk`` cycles after ``hresetn`` rises,
insert wait states. A read of ``TABLE_COMMAND`` returns 0 without a wait
state.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44445002
     - bits 31:8 block identifier, 0x444450; bits 7:0 revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 monitor enable; bits 2:1 monitor averaging; bits 15:4 ``threshold``, temperature threshold
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bit 0 core in reset; bit 1 placement fence pending; bit 2 ``over_temperature``
   * - 0x010
     - ``TABLE_INDEX``
     - RW
     - 0
     - bits 9:0 entry index; bits 17:16 table (0 context, 1 region, 2 page list, 3 descriptor)
   * - 0x014
     - ``TABLE_COMMAND``
     - WO
     -
     - bit 0: 1 writes the holding register to the entry, 0 reads the entry into it
   * - 0x020 to 0x02C
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - 0
     - Holding register, entry bits 31:0 to 127:96
   * - 0x040
     - ``SENSOR``
     - RO
     - 0
     - bits 11:0 temperature; bits 27:16 voltage; bit 31 a reading has arrived

Bits that the table does not name read 0 and ignore writes.

``STATUS`` bit 2 is 1 while ``SENSOR`` bit 31 is 1, ``threshold`` is not 0,
and ``SENSOR`` bits 11:0 are at or above ``threshold``, compared as
unsigned numbers. A threshold of 0 turns the bit off. The bit has no
register of its own: a read returns the comparison of the ``threshold``
and ``SENSOR`` values that the same read would return from ``CONTROL`` and
``SENSOR``.

The monitor takes ``CONTROL`` bits 2:0 whole, within eight ``sensor_clk``
cycles of the write, and never a mixture of an old and a new value. A
value written while the one before is still on its way waits for it, and
a value that a later write replaces before it is sent is skipped. This
holds from the first cycle after any reset, and for a write recorded
while the slave is still held in reset.

The ``ID`` revision is 0x02 in releases 1.2 to 2.0.4, which have the
same ports and registers. From release 2.0.4 the engine keeps bits 109:104
of each stream context (``head_lane`` and ``head_lane_known``), which
earlier releases read back as written. Software needs neither, and a
context read returns them as the engine left them. Release 1.1 reads ``ID`` as 0x44445001 and has
neither ``threshold`` nor ``over_temperature``. There ``CONTROL`` bits
15:4 and ``STATUS`` bit 2 read 0 and ignore writes. From release 2.0 each
bit of the revision comes from a tie cell of its own, so that a later
revision of the layout can change it in metal alone (*Shinyanga-DDP
specification*, ID revision field).

A table entry is read or written whole, in one core cycle, through the
holding register. To write an entry, write ``TABLE_DATA0`` to
``TABLE_DATA3`` and ``TABLE_INDEX``, then write 1 to ``TABLE_COMMAND``.
To read one, write ``TABLE_INDEX``, write 0 to ``TABLE_COMMAND``, then
read the holding register. A page-list entry uses ``TABLE_DATA0`` and
``TABLE_DATA1``, and reads 0 in the others. To invalidate a region, write
its entry with ``valid`` 0.

The data phase of the ``TABLE_COMMAND`` write holds ``hreadyout`` low
until the access has been performed in the core, and then ends with OKAY.
While ``wr_ready`` is held high, a region, page-list or descriptor access
ends within 40 core cycles of the start of its ``TABLE_COMMAND`` data
phase. When ``wr_ready`` and ``cpl_ready`` have been high long enough to
empty the staging buffer and stay high, a context access ends within 64
core cycles of the last beat of the segment that was arriving when the
command reached the core, or of the command itself if none was, because
it retires behind that segment. The wait includes any pause of the
offload engine within that segment, with ``hreadyout`` low.
While the core is in reset, the write ends with ERROR and nothing is
accessed.

A region, page-list or descriptor write arms the placement fence when it
is performed, and ``STATUS`` bit 1 stays 1 until every segment that read
the written table before the write took effect (every segment past its
region read, or its page-list or descriptor read, when the write is
performed) has had all its placement writes accepted or dropped. A
context write arms it too, for the segments ahead of it. A receive-post
does not. From the end of the ``TABLE_COMMAND`` write on, bit 1 reads 1
while any such segment still has a placement write to be accepted or
dropped, so it can read 0 in the first read. Before you reuse the pages
of a region that you have invalidated, wait for the bit to read 0.

Requests that meet in one cycle
-------------------------------

A register read returns the values after every write whose data phase
comes in the same cycle as the read's address phase, and after a sensor
reading that arrives in that cycle.

.. list-table:: Register requests in one cycle
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``CONTROL`` write in its data phase, read of ``CONTROL`` or ``STATUS`` in its address phase
     - The read returns the written ``threshold`` and control bits, and ``STATUS`` bit 2 compares ``SENSOR`` with the written ``threshold``.
   * - A sensor reading arrives, read of ``SENSOR`` or ``STATUS`` in its address phase
     - The read returns the new reading, and ``STATUS`` bit 2 compares it with ``threshold``.

Same entry, same cycle
----------------------

.. list-table:: Requests that meet on one entry or bank
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB context write, segments of that stream in flight
     - The write takes a tracker slot at the head of the pipeline. Segments ahead of it keep the old context, segments behind it take the new one, and no write-back restores the old one.
   * - AHB context read, segments of that stream in flight
     - Returns the context as the segments ahead of it left it.
   * - AHB region or page-list write, segments in flight
     - A segment whose region or page read comes after the write sees the new entry. Segments already past their read use the old one, and the fence shows when their writes are done.
   * - AHB descriptor write and receive-post to one entry
     - Performed in the order accepted at the two ports' crossings; the order between a post and an AHB write that arrive in the same core cycle is free.
   * - Receive-post and untagged read of one bank
     - The read goes first; the post waits, within the N + 4 bound. An untagged segment with ``L`` set reads two banks, its ring head and the next one, unless the ring holds one descriptor.
   * - Context write-back and context read of one bank
     - The read goes first; the write-back waits in its slot, which stays in the match.

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 10 ns
     - Clears the pipeline, tracker, placement and completion queues. Segments in flight are lost, and ``wr_valid`` and ``cpl_valid`` fall. The tables, ``CONTROL`` and ``SENSOR`` keep their contents, so ``STATUS`` bit 2 does not change. A stream that had a segment in flight may keep a context from before its last completions, so rewrite its context before you use it again. ``rx_ready`` and ``post_ready`` are 0. A ``TABLE_COMMAND`` write started during the reset ends with ERROR. One in progress when ``rst_n`` falls ends with ERROR and may already have been performed. One that meets a ``rst_n`` edge within four ``hclk`` cycles of its start or end may end either way.
   * - ``hresetn``
     - 80 ns
     - Clears the AHB registers, so the monitor is disabled, ``threshold`` is 0 and ``STATUS`` bit 2 reads 0 until ``threshold`` is written. ``STATUS`` bit 1 is not cleared, because it follows the core. A table access in progress is either performed once or not at all, and its AHB transfer is abandoned. A transfer whose address phase comes in the two ``hclk`` cycles after ``hresetn`` rises, while the slave is still held in reset, is recorded and served once the reset ends.
   * - ``sensor_rst_n``
     - 80 ns
     - Clears the monitor interface. ``SENSOR`` keeps its last reading, so ``STATUS`` bit 2 keeps its value, and the first reading after the reset is ignored. Where ``hresetn`` was low at any time during the sensor reset, as at power-up, ``SENSOR`` was cleared too and that first reading is kept, whichever reset ends first, so that it is not held back by a whole averaging period.

In ``shift`` mode every reset synchronizer is bypassed by its port.
