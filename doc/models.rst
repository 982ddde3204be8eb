Protocol and reference models
=============================

The ordering and replay rules of the segment tracker are checked in two
Murphi models with the Rumur model checker. The pipeline model follows
the context pipeline cycle by cycle with its tables. The message model
follows the messages between the units and the ports, in any order that
their queues allow. Each model compares the design against the rules of
*Shinyanga-DDP specification* (sections Tables, Checks, Completions,
Pipeline and Memories) and *Shinyanga-DDP interface* (sections
Receive-post and AHB registers). A Python reference model gives the
expected writes, completions and tables for the testbench, and the
tracker's throughput.
A bench of the receive front end checks the first-write limit over lists
of segments in the simulator.

Pipeline model
--------------

``model/murphi/ddp_pipeline.m`` holds two streams, two tracker slots, one
context bank shared by both streams, a descriptor ring of two entries per
stream, one region entry and one page-list entry. A run takes at most
three headers, each a one-beat segment (tagged, or untagged with ``L``
set or clear) or an AHB context read or write that takes a slot. Headers
enter at least two cycles apart. One AHB invalidation of the region or
page-list entry may come at any cycle. ``wr_ready`` is free in every
cycle, and the placement queue holds two entries.

Every cycle moves each slot one stage: match and context read at cycle 1,
region read at cycle 3, check stage at cycle 5, descriptor or page-list
read at cycle 6, final stage at cycle 8. A slot then retires in order once
its staging entry enters the placement queue, writes its context back in
a cycle with no context read, and leaves the match after that write. A
failing final stage sets ``error`` in every younger slot of its stream up
to an AHB context write, the slot in its check stage included.

Each context also holds ``head_lane`` and ``head_lane_known``, with two
lane values. An untagged segment takes its lane hint at cycle 2 from the
slot that its match found, or from the SRAM data read at cycle 1. A slot
reads ``head_lane_known`` as 0 from the cycle it is taken. An untagged
segment that passes its check stage writes 0 there, and its final stage
writes the lane and the known bit that its descriptor read found, at the
next head when ``L`` is set. A tagged segment and a context read keep the
bit of the context they took, and an AHB context write stores 0. The low
bits of ``MO`` add the same offset to the hint and to the descriptor's
address, so they are left out.

The model checks each segment at its final stage against a reference that
applies every header in arrival order:

- each untagged segment reads the descriptor at the reference head
  (ownership, finding DR-1 of *Design review*)
- its pass or fail, and the slot's context, equal the reference's
- an AHB context read returns the reference context
- the context SRAM equals the reference whenever the pipeline is idle
- placement writes leave in arrival order
- a completion leaves only after every earlier write has been accepted
- no tagged write is accepted after the fence of a table write that
  followed its region read has cleared
- from every state the pipeline can drain (liveness, finding DR-4)

At its descriptor read, an untagged segment that passed its check stage
with a known lane hint must find that lane in the descriptor at its head
(lane hint).

A descriptor that the engine has not yet found posted can hold any phase
and lane at a read, which stands for posts at any time. Once a read finds
it posted, it keeps its phase and lane until the reference head has left
its entry, because software does not rewrite a posted descriptor before
the engine has taken it. An AHB context write starts the ring afresh. The
read is taken as a step of its own at the end of cycle 6, after the final
stages of that cycle.

Five cover properties show that the model reaches a slot reused while a
younger segment still owes it its context, a write-back waiting behind a
context read, an AHB context write behind a failing segment of its
stream, and a known lane hint taken from an older slot and from the SRAM.

Message model
-------------

``model/murphi/ddp_messages.m`` holds two segments of one or two beats on
two streams, with a length mismatch allowed on the first. The offload
engine, tracker, placement unit, host, completion port, receive-post and
AHB slave each act on their own, and the queues between them hold two
messages. The completion queue holds one entry. Software invalidates the
region through the two words of the holding register and a command
write, waits for the acknowledge, polls the fence bit of ``STATUS``, and
then reuses the pages.

A message that its unit does not expect in its state (a staging entry or
decision of another segment, a command acknowledge with no command, a
completion into a full queue) is an error. The model also checks that
writes leave in segment order and never beyond ``rx_length``, that a
completion leaves only after every write of its segment and of the
earlier ones was accepted, that no segment reads a half-written region
entry, that a segment sees every descriptor posted before its first
beat, that no write reaches a page reused after the fence cleared, and
that every segment finishes and every completion leaves.

Running the models
------------------

You need the ``rumur`` package and a C compiler. ``make model`` runs both
design models, the pipeline model at three slots, and every broken
variant. Each run generates C in ``build/model/``, compiles it with
``-O2 -mcx16``, runs it on four threads and stops at 300 seconds.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make model-design``
     - Both models as designed; each must find no error and reach every cover
   * - ``make model-wide``
     - The pipeline model with three slots, without the liveness proof
   * - ``make model-variants``
     - Each broken variant; each must give its own counterexample

A variant is selected by the ``VARIANT`` constant at the top of each
model. To check one by hand, run for example
``model/murphi/run_model.sh ddp_pipeline 1 "descriptor taken out of turn"``.
``MODEL_SET="SLOTS=3"`` before the script replaces a constant.

Results
-------

These are from one run of ``make model``, with Rumur 2025.02.02 on four
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Pipeline model, two slots
     - 979,295
     - 77 s
     - no error, every cover reached
   * - Pipeline model, three slots, safety only
     - 1,734,334
     - 36 s
     - no error, every cover reached
   * - Message model
     - 1,494,869
     - 15 s
     - no error

With three slots, the liveness proof of an earlier revision of the
pipeline model ran for more than 20 minutes and was stopped, so that size
is checked for safety alone.
The failing variants below stop at their first error, or at 2,000 errors
for pipeline variants 6, 9 and 10, after 1,100 to 950,000 states, in at
most 54 seconds. The whole of ``make model`` took 7 minutes, compilation
included.

.. list-table:: Pipeline model variants
   :header-rows: 1

   * - Variant
     - Rule broken
     - Property that fails
   * - 1
     - Descriptor read at cycle 3 from the context as it stands then
     - ownership
   * - 2
     - A slot retires only when its write is accepted
     - liveness
   * - 3
     - AHB context write goes to the SRAM directly
     - SRAM against reference
   * - 4
     - Fence counts only segments at or past their check stage
     - no write after the fence
   * - 5
     - Error broadcast runs past a younger AHB context write
     - slot context
   * - 6
     - Error broadcast misses the slot in its check stage
     - final decision
   * - 7
     - Context read answered at its check stage
     - context read
   * - 8
     - Completion at retirement
     - completion after writes
   * - 9
     - Slot leaves the match at retirement, before its write-back
     - final decision
   * - 10
     - Untagged segments decided at cycle 5 and read out in decision order
     - placement order
   * - 11
     - Ring head and phase compared while the stream is in error
     - slot context
   * - 12
     - A slot taken keeps the known lane that its last occupant left
     - lane hint
   * - 13
     - An untagged check stage keeps the known lane of the head it took
     - lane hint
   * - 14
     - An AHB context write stores ``head_lane_known`` as given (1, any lane)
     - lane hint

.. list-table:: Message model variants
   :header-rows: 1

   * - Variant
     - Rule broken
     - Property that fails
   * - 1
     - Segment finishes once its last write is issued
     - completion after writes
   * - 2
     - Beats past ``rx_length`` are placed
     - no write past ``rx_length``
   * - 3
     - Placement waits for ``rx_length`` bytes rather than ``rx_last``
     - unexpected staging entry
   * - 4
     - AHB data words go straight into the entry
     - no torn entry
   * - 5
     - Last write issued without a free completion entry
     - unexpected completion into a full queue
   * - 6
     - Fence bit crosses to ``hclk`` apart from the command acknowledge
     - no write after page reuse
   * - 7
     - Descriptor read may overtake an earlier post
     - post seen
   * - 8
     - A segment finishes only once one of its writes is accepted
     - liveness

Variant 10 first breaks the reference checks, because an out-of-order
decision also changes the context order. Variants 6 and 9 reach a stale
context read one step before the wrong decision, because an untagged
decision waits for its descriptor read. These three runs report up to
2,000 errors and pass when the named error is among them.

In variant 13 the final stage still writes the lane that the descriptor
read found. If the check stage were the only writer, the bit would stay
at its reset value of 0, no hint would ever be known, and only the two
lane-hint covers would fail.

Rules the models settled
------------------------

1. A segment takes its context from the slot that its cycle-1 match
   found, even when that slot has retired since and holds a new
   segment. A slot's context register is written only by its own check
   stage and by the error broadcast, and allocation must not clear it.
   The new owner's check stage comes at least two cycles after the
   older segment's.
2. In the write-back rule, a younger slot holds the stream only once it
   has made its match. A first beat accepted in the retirement cycle
   does not count.
3. Write-backs that wait for the bank are performed in retirement order.
4. Only a new final-stage failure (codes 12 to 14) broadcasts ``error``.
   It reaches every younger slot of the stream past its check stage and
   the one at its check stage in the same cycle, and stops at an AHB
   context write. A check-stage failure reaches younger segments through
   its slot's context.
5. An AHB context read is answered with the context after every older
   segment's final stage.
6. The fence covers every segment that read the written entry before the
   write took effect. For a region write this means every segment past
   its region read at cycle 3. A segment in cycle 4 has read the old
   entry but is not yet at its check stage, so the wording "every segment
   past its check stage, and the one at it in that cycle" in section AHB
   registers of *Shinyanga-DDP interface* misses it. The RTL counts it
   because it samples the check count two cycles after the write.
7. While a stream is in error, its ``msn``, ``ring_head`` and
   ``ring_phase`` are not specified. A segment whose check stage comes
   before an older segment's final-stage failure still advances them,
   and one whose check stage comes later does not, so their values
   depend on the spacing of the segments. Software writes the whole
   context to reopen the stream, and the testbench compares the context
   with these fields masked while ``error`` is 1.
8. From the end of the ``TABLE_COMMAND`` write that armed the fence,
   ``STATUS`` bit 1 must read 1 while a segment that it covers still has
   a placement write to be accepted or dropped. It can read 0 in the
   first read when none has. The RTL gives the acknowledge one flop more
   than the fence synchronizer, so a fence still pending shows before
   the write ends.
9. A length mismatch is known at the segment's last beat, which comes
   before the next first beat, so the stream's error reaches every later
   segment's check stage.
10. Allocation clears ``head_lane_known`` in the slot and keeps the rest
    of its context. A context still owed to a younger segment (rule 1)
    loses only that bit, so a tagged segment that takes it gives no hint
    to the segments behind it. Without the clear, an AHB context write of
    another stream that takes the slot hands the last occupant's lane to
    the next segment of its own stream.

Counterexamples as testbench cases
----------------------------------

Cycle 0 is the first beat of the first segment. One-beat segments are
used unless stated. A final-stage failure is made with a buffer overrun
(code 14), because the order of a post and a descriptor read is free.
Contexts read back are compared without ``head_lane`` and
``head_lane_known``, which the main testbench judges. Pipeline variants
12 to 14 have no case here. A wrong hint shows at the ports only as a
late first write behind segments that need their spare writes, which the
main testbench's untagged run sends, and the planted faults m13 to m15 of
the sign-off configuration put three such errors into the RTL for that
run to catch.

.. list-table::
   :header-rows: 1

   * - Case
     - Input sequence
     - Expected
   * - Pipeline 1
     - Stream S with two posted descriptors at head h. Sends with ``L``
       set, MSN n and n + 1, at cycles 0 and 2.
     - Placed at descriptors h and h + 1, completions with their
       ``wr_id``, ``ring_head`` moved by two
   * - Pipeline 2
     - ``SLOTS`` + 1 tagged segments of stream A with an invalid STag,
       then tagged segments of stream B.
     - Every A segment dropped with code 5, every B segment placed
   * - Pipeline 3
     - Tagged segment of stream S with an invalid STag at cycle 0. AHB
       context write of S with ``error`` 0 while that segment's slot
       retires (cycles 9 to 13), then a Send of S.
     - The Send is placed, and a context read returns the written value
   * - Pipeline 4
     - ``wr_ready`` held low. Tagged segment to region R at cycle 0. AHB
       write of R with ``valid`` 0 performed in cycle 4 of that segment.
       Sweep the ``TABLE_COMMAND`` start over 20 cycles.
     - ``STATUS`` bit 1 reads 1 until the segment's write is accepted
   * - Pipeline 5
     - Send of stream S with ``L`` clear that overruns its buffer at
       cycle 0. AHB context write of S with ``error`` 0 taking a slot at
       cycle 2.
     - The written context stands, and later segments of S take it
   * - Pipeline 6
     - Sends of stream S with ``L`` clear at cycles 0 and 3, the first
       overrunning its buffer, the second within it.
     - First fails with code 14, second dropped with no completion
   * - Pipeline 7
     - Send of stream S that overruns its buffer at cycle 0, AHB context
       read of S taking a slot at cycle 2.
     - The read returns ``error`` 1 and ``last_error`` 14
   * - Pipeline 8
     - Send with ``L`` set, ``wr_ready`` held low for 20 cycles after
       ``wr_valid``.
     - ``cpl_valid`` stays 0 until the write is accepted
   * - Pipeline 9
     - Sends of stream S with ``L`` clear at cycles 0 and 3, the first
       overrunning its buffer, and a third with its first beat swept from
       cycle 9 to 16, so that it meets the second's retirement and
       write-back.
     - Every third Send dropped with no completion
   * - Pipeline 10
     - Tagged segment of stream A at cycle 0, Send of stream B at cycle 2.
     - Writes leave in arrival order
   * - Pipeline 11
     - Tagged segment of stream S with an invalid page-list entry at
       cycle 0, Send of S with ``L`` set at cycle 2, then again with the
       Send at cycle 4.
     - Both end with ``error`` 1 and ``last_error`` 12; ``ring_head``
       and ``msn`` are not compared
   * - Message 1
     - ``wr_ready`` held low. Send with ``L`` set whose ``rx_length``
       covers one beat and which sends two.
     - ``cpl_valid`` (code 15) only after the write is accepted
   * - Message 2
     - Tagged segment whose ``rx_length`` covers one beat and which
       sends two.
     - Only the bytes within ``rx_length`` are placed
   * - Message 3
     - The same as a Send with ``L`` set, followed by a segment of the
       same stream.
     - The extra beat is dropped, and the next segment is taken as its
       own and dropped with no completion
   * - Message 4
     - Tagged segment between the ``TABLE_DATA`` writes and the
       ``TABLE_COMMAND`` write of its region.
     - The segment uses the old entry whole
   * - Message 5
     - ``cpl_ready`` held low. Six Sends with ``L`` set.
     - Five completions wait, the sixth write is held, and all six leave
       in order once ``cpl_ready`` rises
   * - Message 6
     - ``wr_ready`` held low. Tagged segment in flight, then its region
       invalidated through ``TABLE_COMMAND``.
     - The first ``STATUS`` read after the command ends shows bit 1 as 1
   * - Message 7
     - Descriptor posted in the cycle in which a Send's first beat is
       accepted.
     - The Send takes that descriptor
   * - Message 8
     - As Pipeline 2.
     - As Pipeline 2

Reference model
---------------

``model/ddp_model.py`` applies the section Checks of *Shinyanga-DDP
specification* to a list of segments, AHB table writes and reads in
arrival order, starting from given table contents. It gives the placement
writes in order (line address, 32 data bytes with the bytes outside
``wr_strb`` at 0, ``wr_strb``), the completions as 128-bit words, the
values that reads return, and the final tables. Compare a context in
error through ``comparable_context``. ``port_transfers`` gives the cycle
of every write and completion transfer for given ``wr_ready`` and
``cpl_ready`` patterns, with the writes offered back to back.

``python3 model/ddp_model.py`` prints the throughput figures of a
cycle-level model of the port, the tracker slots and the placement port.
A one-beat segment's slot is held from its first beat to its write-back
at cycle 12, the cycle after its write issues at cycle 11, and a waiting
first beat takes it in the next cycle. Write-back
waits for a cycle with no context read in its bank. Headers enter two
cycles apart, and a first beat waits while its first write could not
start within 14 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``slot_lifetime_cycles``
     - 12
   * - ``short_segment_cycles_slots_8``
     - 2.000
   * - ``short_segment_cycles_slots_16``
     - 2.000
   * - ``short_segment_cycles_slots_32``
     - 2.000
   * - ``rx_beats_per_cycle`` (47-beat segments)
     - 1.000
   * - ``unaligned_rx_beats_per_cycle`` (46 beats, 47 writes)
     - 0.979

The short-segment rate is set by the two-cycle header spacing at every
size from 8 slots up. With 8 slots it would fall below one header per
two cycles only with a slot held more than 16 cycles, and to one per
four cycles only with a slot held about 32 cycles.

``python3 model/test_ddp_model.py`` runs 28 tests, which also pass under
``python3 -m pytest model -q``. Nine changes to the model (no phase
flip, no MSN check, no ring check, the whole payload placed on a
mismatch, one page per segment, a completion without ``L``, a later
first write, a header spacing of one, a completion queue of eight) were
each seen to fail at least one test.

Front-end bench
---------------

The front-end bench in ``model/admission`` checks the first-write limit
of *Shinyanga-DDP specification*, Pipeline: at most 14 cycles from a
segment's first input beat to its first placement write, without
backpressure. It holds the RTL's header aligner, placement unit and
completion unit, with the tracker replaced by a decision 7 cycles after
each header. Each list of segments is sent from reset, and each beat is
offered as soon as the one before it is taken, unless the list gives a
gap before the segment or a source pause before the beat. You run it
with ``make check-admission``, which builds the bench in the simulator's
compiled mode and runs its sets side by side.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - ``ADMISSION_SETS``
     - every set below
     - Sets to run
   * - ``ADMISSION_LISTS``
     - 200,000
     - Random lists per job in ``random``, a tenth of that in
       ``random-pauses`` and ``backlog``
   * - ``ADMISSION_JOBS``
     - 8
     - Runs at once, and the number of parts of each split set
   * - ``ADMISSION_DIR``
     - ``build/checks/admission``
     - The bench, one log per run and the list of runs
   * - ``ADMISSION_RTL``
     - the aligner and placement unit of ``rtl/``
     - Sources under test

.. list-table::
   :header-rows: 1

   * - Set
     - Lists
   * - ``rate``
     - 120 segments of one size back to back, one to five beats. Tagged
       segments must reach one beat per cycle (one-beat ones one header
       per two cycles), and untagged ones of two to five beats, their
       lanes hinted, must reach it too.
   * - ``burst``
     - One-beat segments behind a segment that needs one write more than
       it has beats
   * - ``paused``
     - A 100-beat tagged segment at host lane 19 (101 writes) with a
       6-cycle pause before beat 4 and ``wr_ready`` low in its cycles 20
       to 129, then a one-beat segment; the same without the pause
   * - ``overlong``
     - A five-beat segment at byte 8 whose ``rx_length`` ends in beat 1,
       with a pause after beat 2, tagged (16 payload bytes) and untagged
       (20)
   * - ``shapes``, ``errors``, ``gaps``
     - Every list of five, four and five segments over 20, 40 and 24
       classes of size, header place, host lane, check result, length
       mismatch and gap before the first beat
   * - ``pauses``
     - Every list of four segments over 32 classes: the ``gaps`` classes
       with no pause, a 1-cycle pause before beat 1 or a 4-cycle pause
       before the last beat, and the two ``overlong`` segments
   * - ``random``
     - Random lists of 2 to 12 segments of up to 64 beats at any offset
   * - ``random-pauses``
     - The same with pauses inside half the multi-beat segments, and
       ``rx_length`` ending well before the last byte carried in one in
       eight segments of three beats or more (``+pauses``)
   * - ``backlog``
     - As ``random-pauses``, with ``wr_ready``, ``cpl_ready`` or both low
       for one to four stretches of 1 to 150 cycles in each list
       (``+pauses +backlogs``)
   * - ``stream``
     - Ten random lists of 2,000 segments per job
   * - ``pressure``
     - Random lists with ``wr_ready`` and ``cpl_ready`` low in 30, 70 or
       95 percent of cycles, checked for overruns and progress only

The bench times each first write at ``wr_valid`` itself and follows the
writes in the order they issue. A segment is judged unless one of these
holds:

- A source pause came before the beat that holds the last byte of its
  first write, because that write cannot leave before its bytes arrive.
  The beat follows from the segment's offset, its header size (14 bytes
  tagged, 18 untagged), its payload up to the shorter of ``rx_length``
  and the bytes carried, and its host lane, which leaves ``32 - lane``
  bytes for the first write.
- ``wr_ready`` or ``cpl_ready`` was low in a cycle from the one in which
  its first beat was taken up to its first ``wr_valid``. Backpressure
  before the first beat is not excused, because the port must account
  for it before it takes the beat.

A judged first write later than 14 cycles is a miss and fails the run,
unless it is a residual miss. A residual miss is one whose segment's
first beat was taken within 8 cycles (``SETTLE``) after the last cycle
with ``wr_ready`` or ``cpl_ready`` low, and whose first write comes at
most 2 cycles late (``RESIDUAL_MARGIN``). The output stage and the
completion queue can take that long to drain once both inputs are high
again, and a segment taken meanwhile can wait behind them for as many
cycles as the completion queue stands above its room threshold, at most
two. Residual misses are printed and counted but do not fail the run,
and they stand as a known weakness of the design.

Every run also fails on a queue overrun, on a list that makes no
progress, on a segment with neither a first write nor a drop, and on a
write that never reaches ``wr_valid``. A run's log ends with its lists,
first writes, judged first writes, worst judged and worst excused first
write, residual misses, worst residual first write and failed lists. It
shows the first three failed lists and the first three lists with
residual misses. ``make check-admission`` ends with the residual misses
of all runs. To run one list again with its events cycle by cycle, you
give the run's arguments with ``+only=N +trace``, for example::

   build/checks/admission/obj/bench +mode=random +count=20000 +pauses +backlogs +seed=25015 +only=1155 +trace

In CI on commit ``2fe3ab5`` (release 2.0.4), every set passes at the
default 8 jobs:

.. list-table::
   :header-rows: 1

   * - Set
     - Lists
     - Worst judged first write
     - Residual misses
   * - ``rate``, ``burst``, ``paused``
     - 9, 1, 2
     - 13, 14, 14 cycles
     - 0
   * - ``overlong``
     - 2
     - 11 cycles
     - 0
   * - ``shapes``, ``errors``, ``gaps``, ``pauses``
     - 3,200,000, 2,560,000, 7,962,624, 1,048,576
     - 14 cycles
     - 0
   * - ``random``, ``random-pauses``
     - 1,600,000, 160,000
     - 14 cycles
     - 0
   * - ``backlog``
     - 160,000
     - 14 cycles
     - 0
   * - ``stream``
     - 80
     - 14 cycles
     - 0

The random lists now also draw whether each untagged lane is hinted, so
they differ from those of release 2.0.3, which gave five residual misses
in its ``backlog`` lists: three segments taken in the cycle after a
single cycle of ``wr_ready`` low, and two taken 4 cycles after a
``cpl_ready`` or ``wr_ready`` stretch ended, while the completion queue
still drained from it. The present lists happen to hold no such case,
and the design review keeps it open as finding F4-5. The split sets depend on the
number of jobs, so fewer jobs run fewer ``backlog`` lists.

What the models leave out
-------------------------

- The pipeline model has no multi-beat segments, straddled headers,
  ``LENGTH_MISMATCH``, ``QN`` or ``MSN`` failures, closed streams or
  completion backpressure. The message model covers mismatches and the
  completion queue, and the reference model covers the codes.
- Descriptor posts in the pipeline model are free up to the first read
  that finds the descriptor posted. The order of a post against a read
  is checked in the message model.
- The pipeline model has two lane values, a ring of two descriptors and
  no ``MO``. A ring of one descriptor, which gives no hint, and the
  port's use of the hint in its admission count are not modelled. The
  front-end bench covers the admission count.
- Neither model has resets, the ``hclk`` crossing beyond the order of
  the acknowledge and the fence bit, receive-post bank conflicts, or
  AHB access to the page list and descriptors.
- The pipeline model with three slots is checked for safety only.
- Four streams on four banks, 16 slots and the staging buffer's size are
  not modelled. The tracker's throughput at those sizes comes from the
  reference model.
