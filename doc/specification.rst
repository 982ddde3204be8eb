Shinyanga-DDP specification
===========================

Shinyanga-DDP is the receive direct-data-placement engine of one port of a
dual-port 200 GbE iWARP NIC. It takes in-order TCP payload from the offload
engine, decodes the DDP/RDMAP header of each segment, checks the segment
against the stream, region and page tables, and writes the payload to host
memory at its final address. It is a flat ASAP7 block with one sign-off
level, ``shinyanga_ddp``, that runs at 1.0 GHz and holds 20 SRAM macros, the
544-bit transmit feedthrough and the thermal monitor as a black box.

What you see at the ports and registers is given in the interface
description (*Shinyanga-DDP interface*). This document gives the data
formats, the checks, the pipeline and the sizes behind it.

Release 2.0 of the block has the function of release 1.2: a
temperature threshold in ``CONTROL``, an over-temperature bit in
``STATUS`` and ``ID`` 0x44445002. Release 1.1 reads ``ID`` as 0x44445001
and has neither field. Release 1.2 added them as a functional ECO on the
routed layout of release 1.1. Release 2.0 holds them in the RTL and is a
new layout in release 1.1's outline, with the same pins, spare cells for
later changes in metal (*Shinyanga-DDP floorplan and clocking*, Spare
cells) and tie cells of its own for the revision field of ``ID``. This
is release 2.0.2, which has the ports and registers of release 2.0 and
the corrections of findings F2-1 to F2-3 and F3-1 to F3-4 (*Design
review*): a context access waits for the arriving segment to end, a
first beat is admitted only while its first write comes within 14
cycles, the monitor's controls cross as held data with a toggle that the
monitor side takes after any reset, and segments that need no more
writes than beats are taken at one beat per cycle.

Segments
--------

A segment arrives as one or more 256-bit beats of one stream. Byte ``i`` of
a beat is ``rx_data[8*i+7:8*i]``. On the first beat the DDP header starts
at byte ``rx_offset``. ``rx_length`` gives the segment's byte count from the
first header byte, header included. The header and payload bytes that a
beat carries are ``rx_bytes`` bytes from ``rx_offset`` on the first beat,
and from byte 0 on later beats. Every beat but the last is full to byte 31.

Headers are in network byte order, so the first byte on the wire is the
most significant byte of a field.

.. list-table:: Tagged header (14 bytes)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - DDP control: bit 7 ``T`` = 1, bit 6 ``L`` (last segment of the message), bits 1:0 ``DV`` = 1
   * - 1
     - RDMAP control: bits 7:6 ``RV`` = 1, bits 3:0 opcode
   * - 2 to 5
     - STag: bits 31:8 region index, bits 7:0 key
   * - 6 to 13
     - Tagged offset ``TO`` (64 bits)

.. list-table:: Untagged header (18 bytes)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - DDP control: bit 7 ``T`` = 0, bit 6 ``L``, bits 1:0 ``DV`` = 1
   * - 1
     - RDMAP control: bits 7:6 ``RV`` = 1, bits 3:0 opcode
   * - 2 to 5
     - Reserved, ignored
   * - 6 to 9
     - Queue number ``QN``
   * - 10 to 13
     - Message sequence number ``MSN``
   * - 14 to 17
     - Message offset ``MO``

The payload follows the header. Its length is ``rx_length`` less the
header, at most 9,216 bytes. The reserved bits of the control bytes are
ignored, and the opcode is not checked but is returned in the completion.

Tables
------

Each table is 1,024 entries in four SRAM banks, interleaved on the low two
bits of the index. Bits are numbered from the least significant bit of the
entry.

.. list-table:: Stream context (128 bits, indexed by stream)
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 0
     - ``valid``
     - Stream is open
   * - 1
     - ``error``
     - Stream is in error; every later segment is dropped
   * - 7:4
     - ``last_error``
     - Code of the error that set ``error``
   * - 23:8
     - ``pd``
     - Protection domain
   * - 63:32
     - ``msn``
     - Expected MSN of the current untagged message
   * - 73:64
     - ``ring_base``
     - Descriptor index of the ring's first entry
   * - 77:74
     - ``ring_size_log2``
     - Ring of 2^n descriptors, n from 0 to 10
   * - 87:78
     - ``ring_head``
     - Offset of the next descriptor within the ring
   * - 88
     - ``ring_phase``
     - Phase that a posted descriptor at the head carries
   * - 103:96
     - ``qn``
     - Queue number that untagged segments must carry
   * - 108:104
     - ``head_lane``
     - Bits 4:0 of ``address`` in the descriptor at the ring head, kept by the engine
   * - 109
     - ``head_lane_known``
     - ``head_lane`` holds the lane of a posted descriptor at the current head; kept by the engine
   * - others
     - reserved
     - Written as given, read back as written

.. list-table:: Region entry (128 bits, indexed by STag bits 17:8)
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 0
     - ``valid``
     - Region is registered
   * - 1
     - ``write``
     - Remote write is allowed
   * - 2
     - ``page_2m``
     - Pages are 2 MB (else 4 KB)
   * - 15:8
     - ``key``
     - Must equal STag bits 7:0
   * - 31:16
     - ``pd``
     - Must equal the stream's ``pd``
   * - 41:32
     - ``page_index``
     - Page-list index of the region's first page
   * - 79:48
     - ``length``
     - Region length in bytes
   * - 127:80
     - ``to_base``
     - Tagged offset of the region's first byte (48 bits)

.. list-table:: Page-list entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 0
     - ``valid``
     - Entry holds a page
   * - 63:12
     - ``page``
     - Host address bits 63:12 of the page; with 2 MB pages bits 20:12 are ignored

.. list-table:: Receive descriptor (128 bits, indexed by ring position)
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63:0
     - ``address``
     - Host byte address of the buffer
   * - 95:64
     - ``length``
     - Buffer length in bytes
   * - 111:96
     - ``wr_id``
     - Returned in the completion
   * - 127
     - ``phase``
     - Equals the context's ``ring_phase`` when the descriptor is posted

The engine never writes the descriptor table. Software posts a receive by
writing the descriptor with the phase that the ring expects at that
position. The phase flips each time the head wraps, so an entry left from
the previous lap reads as empty.

Address translation
-------------------

A tagged segment places ``len`` payload bytes from tagged offset ``TO``.
With a page size of ``P`` (4,096 or 2,097,152 bytes) and ``s = log2(P)``,
byte ``t`` of the range goes to::

   entry   = (page_index + (t >> s) - (to_base >> s)) mod 1024
   address = page[entry] * 4096 with bits s-1:0 replaced by t mod P

A segment of at most 9,216 bytes touches at most four 4 KB pages, and four
consecutive page-list entries lie in four different banks, so every entry
that a segment touches is read in one cycle.

An untagged segment places its payload at ``address + MO`` of the
descriptor at ring position ``ring_base + ring_head`` (mod 1,024), with
the head that its context gives at the check stage. Every segment of a
message reads the same descriptor, and the head moves on only after the
segment with ``L`` set.

Checks
------

The check stage tests a segment against its stream's context and, for a
tagged segment, against its region. The final stage tests what the
page-list and descriptor reads return, and the stream's error state as the
final stage of every earlier segment left it. The first failing test in
the table gives the segment's code.

.. list-table:: Checks, in priority order
   :header-rows: 1

   * - Code
     - Name
     - Stage
     - Fails when
   * - 1
     - ``STREAM_CLOSED``
     - check
     - Context ``valid`` is 0
   * - 2
     - ``STREAM_ERROR``
     - check or final
     - The stream is already in error (dropped without a completion)
   * - 3
     - ``HEADER``
     - check
     - ``DV`` or ``RV`` is not 1
   * - 4
     - ``LENGTH``
     - check
     - ``rx_length`` is below the header length, or the payload exceeds 9,216 bytes
   * - 5
     - ``STAG``
     - check
     - STag index is 1,024 or more, or the region is not valid
   * - 6
     - ``PD``
     - check
     - Region ``pd`` differs from the context's
   * - 7
     - ``KEY``
     - check
     - Region ``key`` differs from STag bits 7:0
   * - 8
     - ``ACCESS``
     - check
     - Region ``write`` is 0
   * - 9
     - ``BOUNDS``
     - check
     - ``TO`` is below ``to_base``, ``TO + len`` exceeds ``to_base + length``, or ``TO`` bits 63:48 are not 0
   * - 10
     - ``QN``
     - check
     - ``QN`` differs from the context's ``qn``
   * - 11
     - ``MSN``
     - check
     - ``MSN`` differs from the context's ``msn``
   * - 12
     - ``PAGE``
     - final
     - A page-list entry that the segment touches is not valid
   * - 13
     - ``RING_EMPTY``
     - final
     - The descriptor's ``phase`` differs from the context's ``ring_phase``
   * - 14
     - ``BUFFER``
     - final
     - ``MO + len`` exceeds the descriptor's ``length``
   * - 15
     - ``LENGTH_MISMATCH``
     - last beat
     - The beats end before or after ``rx_length`` bytes

Codes 3 to 11 leave the context as it was, then set ``error`` and
``last_error``. Codes 12 to 14 set ``error`` and ``last_error`` in the
context that the check stage produced. While ``error`` is 1, ``msn``,
``ring_head`` and ``ring_phase`` are undefined, because they depend on
how far behind the failing segment the next segments of the stream came.
Software rewrites the whole context to bring a stream back. A failed segment places nothing,
its payload is read out of the staging buffer and dropped, and it gives
an error completion. A segment of a closed stream is dropped with an
error completion and leaves the context unchanged. A segment of a stream
in error is dropped with no completion.

Code 15 is the one case of partial placement. The bytes up to the end of
the shorter of the beats and ``rx_length`` are placed, the rest is
dropped, the stream is put in error, and an error completion follows the
placed part. A segment that fails a check and also has a length
mismatch reports the check's code with a byte count of 0. A passing
segment with ``L`` clear and a length mismatch also gives a completion,
with code 15.

When the beats end inside the header, its missing bytes are undefined.
In an open stream that is not in error, the segment fails with a code
from 3 to 15, its completion gives the stream, ``T``, that code and a
byte count of 0, and the stream is put in error with that code.

A passing untagged segment with ``L`` set adds 1 to ``msn`` and moves
``ring_head`` on by one, modulo the ring size, and flips ``ring_phase``
when the head wraps to 0. A passing tagged segment leaves the context
unchanged.

The engine keeps ``head_lane`` and ``head_lane_known`` for its admission
count (Pipeline). An untagged segment that passes the check stage sets
``head_lane`` to bits 4:0 of the ``address`` of the descriptor at the
head that it leaves behind, which is the next head when ``L`` is set, and
sets ``head_lane_known`` to 1 when that descriptor carries the phase that
the ring expects there and to 0 when it does not. A context write through
AHB stores 0 in ``head_lane_known`` whatever it is given, and the fields
are undefined while the stream is in error. Software needs neither field.

Completions
-----------

A completion is issued for each segment with ``L`` set that passes, and
for each segment that fails with a code other than 2. Completions leave
in segment order, and each only after every placement write of its
segment, and of every earlier segment, has been accepted. The queue in
front of the completion port holds four, and the port's two-entry skid
buffer two more, so up to six completions wait. While five wait, the last
placement write of the next segment that needs one, or the drop of a
failed one, can be held, and while six wait it is held, until one leaves.
The hold falls on the last write because the need for a completion is
known only at the segment's end.

.. list-table:: Completion (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Stream
   * - 10
     - 1 for a tagged segment
   * - 15:12
     - Status: 0, or the error code
   * - 19:16
     - RDMAP opcode
   * - 63:32
     - Untagged: MSN of the message. Tagged: STag
   * - 95:64
     - Untagged: ``MO + len`` (message length). Tagged: bits 31:0 of ``TO + len``. On an error: bytes placed by the segment
   * - 111:96
     - Untagged: the descriptor's ``wr_id``. Tagged, or a segment that failed at the check stage: 0
   * - others
     - 0

Pipeline
--------

Every unit runs on the core clock. The tables are read in a fixed-latency,
in-order pipeline, so placement is ordered across all streams, which
orders it per stream. Cycle 0 is the cycle in which the first beat is
accepted at the port.

.. list-table:: Tagged one-beat segment, no backpressure
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - Stream match over all slots, and context read on a miss; aligner rotate; payload write to staging
   * - 2
     - Header fields and context data registered; lane hint formed (untagged)
   * - 3
     - Region read issued (tagged)
   * - 4
     - Region data registered
   * - 5
     - Check stage; slot context updated
   * - 6
     - Page-list reads (tagged), or descriptor read at the head and, with ``L`` set, at the next head (untagged); staging reads start
   * - 7
     - Page or descriptor data registered
   * - 8
     - Final stage: pass or fail in order; host address formed
   * - 9 to 10
     - Rotation to the host byte address, byte enables
   * - 11
     - ``wr_valid`` asserted

A header that straddles two beats has its fields registered at cycle 3,
and every later step moves by one, so ``wr_valid`` comes at cycle 12. The
staging reads run ahead of the address into a short queue in the
placement unit, so a first write that needs bytes of two beats costs no
extra cycle. The limit is 14 cycles from the first accepted beat to the
first ``wr_valid``.

The segment tracker holds ``SLOTS`` in-flight slots (16 as built, any
value from 8 to 32). A slot is taken at cycle 1 and holds the segment's
stream and its copy of the context. The stream of the first beat is
matched against every slot in one cycle. At the check stage a segment
takes its context from the youngest older slot of its stream, if the
match found one, and otherwise from the SRAM data read at cycle 1. It
writes the updated context into its own slot in the same cycle, so a
segment of the same stream two cycles behind sees it. Every read that
depends on the context is issued after the check stage.

A segment that fails at the final stage sets ``error`` in every younger
slot of its stream, up to an AHB context write of that stream, in the
same cycle, so the final stage of each of them drops it. The AHB write
replaces the context, so the slots behind it keep what it wrote. A
length mismatch sets ``error`` with ``last_error`` 15 in the same way,
in an open stream that is not already in error.

A first beat waits while the header before it is in cycle 2, so headers
enter at least two cycles apart. The forwarding from slot to slot and
the error broadcast rely on that spacing. A segment whose header
straddles two beats costs one extra cycle before the next segment. A slot retires after its final stage, once the last staging
entry of its segment has been read out, placed or dropped. Slots retire
in order, so a segment with no payload retires behind the one before it.
On retiring, a slot writes its context back to the SRAM, unless a younger
slot holds the same stream, and it leaves the match only in the cycle
after that write has been performed.

The first beat of a new segment is accepted at the port only while its
first write is sure to come within 14 cycles. The aligner keeps a count
of the beats already taken: the cycle in which the last of them issues,
and the cycle from which placement has room for a new segment's first
write. The count takes these rules.

* A header issues at most every second cycle and is decided 8 cycles
  after the beat that completes it. A beat's data can be placed 4 cycles
  after the beat issues.
* Each beat reserves one write. A segment whose header ends in its first
  beat reserves one more, for a host line beyond its beats, and its
  decision gives it back when the payload needs no more writes than
  beats. A tagged header gives the host lane in ``TO``, so the port sees
  at once whether that spare write is needed. An untagged segment's lane
  comes as a hint from the tracker at cycle 3 (below), which gives the
  spare write back when it is not needed. The port reads a header
  that starts at byte 15 or later as straddling until it knows the
  header's kind, and a tagged one that starts by byte 18 is counted as
  ending in the first beat from the next cycle on. A one-beat segment
  reserves two, and a length mismatch, which the port sees at the last
  beat, two more.
* A spare write is placed after its segment's last beat. A payload that
  lies further into its beat than into its host line, or that starts in
  the second beat, has every write take bytes from the next beat, so one
  reserved write always waits for that beat. Either write stays in the
  count above every later beat of its segment until the last beat is
  taken, also while a pause in the segment lets placement go idle. The
  port reads the case from ``TO`` for a tagged segment, and from the lane
  hint or, without one, the decision for an untagged segment.
* A spare write given back at a hint or a decision lowers the count only while no
  later segment's start has been bound by the count. Once a start leaves
  less slack than the spare writes held before it, those are kept until
  their segments finish.
* Placement finishes a segment at most every second cycle, the rate at
  which headers arrive, so completions never wait for room while
  ``cpl_ready`` is high. A write that ends a segment therefore waits a
  cycle after the finish ahead of it. A length mismatch known when its
  segment is decided, with at most one segment ahead of it, is applied
  at the decision. One known later, but before its segment starts, is
  applied in the cycle in which the segment starts, so it delays the
  first write by at most that same cycle. One known only after the
  segment starts is applied in the next cycle and holds the segment's
  writes in that cycle. Once a segment's beats have run past
  ``rx_length``, its placed length is final and its last write no longer
  waits for the end, so such a mismatch can delay only a write that
  waits for the segment's last beat.
* The count stands still in a cycle in which a full staging buffer or a
  full tracker holds the aligner, and in which a segment in placement is
  held by a full output stage, by a full done queue or, when it needs a
  completion, by the completion queue. Such a stage or queue frees a
  place only in the cycle after backpressure ends, so a first beat needs
  one cycle more of room while placement is held and while the done or
  completion queue is full. A first beat taken within a few cycles after
  backpressure ends can still see its first write a cycle or two late
  while the completion queue drains.

A first beat is taken when it would issue within 3 cycles, which puts its
decision at cycle 12 at the latest with a straddling header, and when
placement has room for it by cycle 11. Its first write then comes by
cycle 12, and ``wr_valid`` by cycle 14. One beat per cycle is sustained
while each segment needs no more writes than beats, and one header every
two cycles on one-beat segments. A segment placed at a host offset beyond
its payload's offset in the first beat needs one more write than it has
beats, and that rate is reported on its own.

An untagged segment's host lane is ``address + MO`` of the descriptor at
its ring head, which is read only at cycle 6. To take untagged segments
as fast as tagged ones, the tracker hints the lane to the port at cycle
3, from ``head_lane`` of the context that the segment sees at cycle 2 and
the low bits of ``MO``. That context is the SRAM data read at cycle 1, or
the slot of the youngest older segment or AHB context access of the
stream. Every slot holds ``head_lane_known`` at 0 from the cycle it is
taken until its own untagged segment has passed its final stage, or its
tagged segment or AHB access has passed its check stage, so a segment
never takes the lane of a head that an older one is still to move.
Without a known lane the spare write is held until the decision.

Untagged segments are taken at one beat per cycle while their hints are
known. Short untagged segments without one are taken as tagged segments
would be whose spare writes all count until the decision: two-beat
segments at 0.71 beats per cycle and three-beat segments at 0.82. An
untagged segment gets no hint when:

* its first beat issues less than seven cycles after the first beat of an
  untagged segment of its own stream, or less than four cycles after that
  of a tagged one (one cycle more after a straddling header), so
  two-beat segments sent round robin over fewer than four streams, and
  three-beat ones over fewer than three, are taken more slowly;
* an AHB context access of its stream is between taking its slot and its
  check stage;
* a tagged segment or AHB context read of its stream took the context
  less than five cycles after an untagged segment, and no untagged
  segment of the stream has passed its final stage since;
* the descriptor at its head was not yet posted when the segment before
  it read it, which is always so in a ring of one descriptor;
* it is the first untagged segment of its stream after a context write.

The hint is exact while software keeps to the ring rules: a posted
descriptor is not rewritten before the message that takes it completes.
If one is, placement still uses the descriptor read at cycle 6, but the
admission count runs a write short for the segment that takes it, so a
later first write can come a cycle late. The queues behind placement are
sized by the same count, and a testbench run in which every hint was
wrong gave completions out of order, so treat a rewritten posted
descriptor as a software error.

Memories
--------

.. list-table:: Tables and their users, by priority
   :header-rows: 1

   * - Table
     - Macro
     - Organization
     - Readers and writers, by priority
   * - Contexts
     - 4 x ``fakeram_256x128``
     - 1,024 x 128, bank = stream[1:0]
     - read at cycle 1, slot write-back, AHB through a tracker slot
   * - Region table
     - 4 x ``fakeram_256x128``
     - 1,024 x 128, bank = index[1:0]
     - tagged read, AHB
   * - Page list
     - 4 x ``fakeram_256x64``
     - 1,024 x 64, bank = index[1:0]
     - tagged read of up to four banks, AHB
   * - Descriptors
     - 4 x ``fakeram_256x128``
     - 1,024 x 128, bank = index[1:0]
     - untagged read, receive-post write, AHB
   * - Staging buffer
     - 4 x ``fakeregfile_128x64``
     - 128 x 256, each macro 8 bytes of the beat
     - aligner write and placement read every cycle

A context write-back that meets a read in its bank waits in its slot.
From the cycle an AHB context read or write reaches the core, the port
takes no first beat. The access takes a tracker slot once the segment
arriving at the port has issued its last beat and every first beat taken
before has issued, in a cycle without a segment header, as a segment
does. It is applied at the check stage and answered when that slot
retires, so a read returns the context as every older segment left it,
with the error of a length mismatch, which is known only at a segment's
last beat. The access therefore waits for the segment arriving at the
port to end and then for the segments ahead of it to be read out of the
staging buffer. No segment that opens after the access reached the core
goes ahead of it. Region, page-list and descriptor reads come at most one in two
cycles, so an AHB access to those tables waits at most one cycle and
needs no freed cycle. AHB descriptor accesses go through the
receive-post unit, which holds ``post_ready`` low while one waits. Later segments of that
stream match the slot and take the new context from it, so neither an
in-flight segment nor a write-back can undo the write. Every macro sits
behind a wrapper, and its ``ce_in`` is held low in test mode.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.000 ns
     - every unit, the SRAMs, the transmit stations
   * - ``hclk``
     - 2.500 ns
     - AHB slave and registers
   * - ``sensor_clk``
     - 20.000 ns
     - thermal monitor and its interface

The three clocks are asynchronous. Each has an active-low reset that is
synchronized in its own domain by a two-flop synchronizer and then used
synchronously, because no ASAP7 scan flop has an asynchronous reset. In
test mode the synchronizer output is replaced by the port. Table accesses
cross between ``hclk`` and ``clk`` as held data with a synchronized
toggle, in both directions. Sensor readings are captured in
``sensor_clk`` on ``valid``, held, and cross to ``hclk`` the same way. The
two ``STATUS`` bits that follow the core, its reset and the placement
fence, cross to ``hclk`` as levels through two-flop synchronizers. The
monitor's controls, ``CONTROL`` bits 2:0, cross the other way as held
data with a toggle. A new value is sent only once the monitor side has
answered the last one, so the monitor sees each value whole, the old one
and then the new one, and may skip a value that software replaced before
it was sent.
The threshold register and its comparison with the last reading are in
``hclk`` beside the other AHB registers, so they add no crossing.

Each reset is synchronized into the other domain of every crossing that
it touches, and while either side is in reset both ends of the handshake
are held clear. The held data of the monitor controls and of table
accesses have no reset, so that they change only with their toggle. What
each reset alone does, and its minimum length, is in the interface
description.

The two ends of a handshake leave reset at different times, because each
sees the other side's reset through a synchronizer. After ``hresetn`` the
``hclk`` side of the monitor controls leaves reset two to four
``sensor_clk`` cycles before the monitor side, and it sends a ``CONTROL``
value written in its first cycles at once. The monitor side therefore
takes every change of the toggle once it has left reset, one made before
then included. No change from before a reset can reach it that late,
because every reset is long enough for the cleared toggle to arrive
first.

The receiving ends of table requests and of sensor readings instead wait
for the toggle to read clear after a reset, which drops a toggle left over
from before it. After a reset of their own domain they leave reset before
their sender. After a reset of the sender's domain they leave reset later,
but still before the sender can flip. A table request leaves at the
earliest two ``hclk`` cycles after the slave leaves reset, and the ``clk``
side is ready within four ``clk`` cycles of that. A reading comes at the
earliest one ``sensor_clk`` cycle after the monitor side leaves reset, and
the ``hclk`` side is ready within four ``hclk`` cycles of that. A table
answer is sent only for a request taken while both ends are out of reset.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and all three clocks run at 100 MHz. There are 8
scan chains. Chain 0 holds only the two transmit stations (1,088 flops).
The others are balanced and keep to one clock domain, or cross it through
a lockup latch.

ID revision field
-----------------

``ID`` bits 31:8 are the constant 0x444450 of the RTL. Bits 7:0 are the
revision, 0x02, and each comes from a tie cell of its own, behind the
wrapper ``ddp_tie_cell``. ``ddp_ahb`` instantiates the wrapper once a bit
as ``g_revision[i].u_tie``, and the kit cell inside it is ``g_value.u_cell``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
     - Cell
     - Instance in the netlist
   * - 1
     - 1
     - ``TIEHIx1_ASAP7_75t_R``
     - ``u_ahb.g_revision[1].u_tie.g_value.u_cell``
   * - 0, 7:2
     - 0
     - ``TIELOx1_ASAP7_75t_R``
     - ``u_ahb.g_revision[i].u_tie.g_value.u_cell``

Synthesis keeps the cells under these names, and they are do-not-touch
from the spare stage on. Each drives its bit's inputs in the read
multiplexer of ``ddp_ahb``, and the placer puts it beside them, so the
cells are not fixed. A later revision changes ``ID`` in metal alone, by
moving a bit's inputs onto the net of the TIEHI cell for a 1 or of a TIELO
cell for a 0.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Streams, regions, page-list entries, descriptors
     - 1,024 each
   * - Staging buffer
     - 128 beats of 256 bits
   * - Largest payload
     - 9,216 bytes
   * - In-flight slots
     - ``SLOTS`` = 16 (8 to 32)
   * - First write latency
     - at most 14 cycles
   * - Throughput
     - one beat per cycle; one header per two cycles on one-beat segments

``SLOTS`` was set after the first synthesis. The plan's figure is about
50,000 cells, and one header per two cycles must hold. The cell counts
come from synthesis at SS of the same RTL with only ``SLOTS`` changed
(with the decision queue's clock gates in), and the rate from the testbench run
``+test=short`` in Verilator on the RTL before the clock gates.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells after synthesis
     - ``short_segment_cycles``
   * - 8
     - 46,576
     - 2.0
   * - 16
     - 50,548
     - 2.0
   * - 32
     - 61,049
     - 2.0

A slot is held from its first beat until its staging entries are read
out, which for a one-beat segment with ``wr_ready`` high is short enough
that eight slots keep up with one header per two cycles. ``SLOTS`` = 16
comes nearest the planned size and is the value built. The reference
model gives the same rate of 2.0 cycles at 8, 16 and 32 slots from a
slot lifetime of 12 cycles. The rate falls below one header per two
cycles at 8 slots only if a slot is held for more than 16 cycles, so the
plan's estimate of one header per four cycles at 8 slots does not apply
to this pipeline.
