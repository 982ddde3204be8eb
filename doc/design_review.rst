Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later
from the same two documents. Each finding below is fixed in the
specification, and each has a run or check that covers it. The runs are
those of the top-level testbench (``+test=NAME``), the testbench of the
protocol models' counterexamples (``+case=NAME``), the protocol models
(``make model``) and the flow. R3-1 was found later by the top-level
testbench, after the RTL freeze, and changed the RTL. R3-2 and R3-3 were
found by reading the signed-off layout of run release-03 against the
requirements; R3-2 changed the RTL and the flow, R3-3 added a check.
E1-1 and E1-2 were found in the same way in the plan of ECO 1 (release
1.2), before its patches were written. S2-1 to S2-5 were raised in the
review of the plan of release 2.0, which adds the spare cells and takes
ECO 1 into the RTL. F2-1 to F2-3 were found in the signed-off RTL of
release 2.0, F3-1 to F3-4 in that of release 2.0.1 and F4-1 to F4-3 in
that of release 2.0.2, by reading it against the specification. F4-4 was
found in release 2.0.2, and F4-5 in its mended RTL, by the front-end
bench once its lists had backlogs. Each changed the RTL except F4-5,
which is open. F4-2 needed a change of the architecture, the lane hint
of release 2.0.4 (*Shinyanga-DDP specification*, Pipeline), and F5-1 to
F5-5 were raised in the review of that change, from the requirements and
the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two one-beat Sends of one stream at cycles 0 and 2. The second
       issued its descriptor read from a context it took only later, so
       it read the first one's descriptor again and skipped the next.
     - high
     - Every read that depends on the context is issued after the check
       stage. The descriptor is read at cycle 6 from the head that the
       check stage produced.
     - ``+test=untagged`` (back-to-back one-beat Sends of one stream);
       pipeline model; ``+case=pipeline`` (P1)
   * - DR-2
     - A tagged segment that crosses a 4 KB page boundary was placed
       through its first page alone, past the region's pages.
     - high
     - Payload at most 9,216 bytes. All page-list entries a segment
       touches (at most four, one per bank) are read at cycle 6, and
       placement changes page at each boundary.
     - ``+test=pages`` (one to three 4 KB crossings, 2 MB pages)
   * - DR-3
     - No header field gave the segment length, so a segment that
       overran its region passed the check and wrote past it.
     - high
     - ``rx_length`` on the first beat gives the length, so every check
       completes before placement. A length mismatch at the last beat is
       the one case of partial placement and puts the stream in error.
     - ``+test=errors`` (overrun by one byte, mismatch both ways)
   * - DR-4
     - Failed and zero-payload segments never retired, so sixteen bad
       segments held every slot and stopped all streams.
     - high
     - A slot retires once its staging entries are read out, placed or
       dropped. A segment with no payload retires in order behind the
       one before it.
     - ``+test=errors`` (more failing segments than slots, then good
       traffic); pipeline model (deadlock); ``+case=pipeline`` (P2)
   * - DR-5
     - A reset of one domain alone started or lost a transfer across the
       ``hclk`` and ``clk`` crossing, or passed a cleared sensor reading
       as new.
     - high
     - Each reset is synchronized into the other domain of every
       crossing it touches, and both ends are held clear while either
       side is in reset. An AHB table access during a core reset gets
       ERROR, and the first sensor reading after its reset is ignored.
     - ``+test=resets``
   * - DR-6
     - A straddled header and a first write that needed two beats
       pushed the first write to cycle 15.
     - medium
     - Match and context read start from the first beat, and staging
       reads run ahead into a short queue. The worst case is 12 cycles.
     - ``+test=workload`` (``first_write_latency_cycles`` over all
       offsets, at most 14)
   * - DR-7
     - Segments at a host offset that needs an extra write let the
       first-write latency grow without bound.
     - medium
     - A first beat is accepted only while the backlog lets its first
       write start within 14 cycles. The unaligned rate is reported on
       its own.
     - ``+test=unaligned``
   * - DR-8
     - An AHB context write was undone by the write-back of an older
       slot copy of the same stream.
     - medium
     - The AHB context write is applied at the check stage through a
       tracker slot, so later segments and write-backs carry it.
     - ``+test=ahb``; pipeline model; ``+case=contexts`` (P3, P5)
   * - DR-9
     - The west and east edges carry about 675 pins each, more than M4
       holds in the band between the edge macros.
     - medium
     - West and east pins go on M6 over the edge macros and on M4 only
       in the band. The wings' table buses run over the macros.
     - Floorplan check in CI; global route with no overflow
   * - R2-1
     - An untagged segment with an empty ring, followed two cycles later
       by a tagged segment of the same stream. The ring state arrives at
       cycle 7, after the check stage, so the tagged one was placed. A
       Send longer than its posted buffer overran it.
     - high
     - Every segment's pass or fail is decided at cycle 8, in order,
       with the ring and buffer checks, page validity and the stream's
       error state as earlier final stages left it.
     - ``+test=untagged``; pipeline model; ``+case=pipeline`` (P6, P11)
   * - R2-2
     - Software invalidated a region while a checked segment still
       waited on ``wr_ready``, freed the pages, and the segment then
       wrote into them.
     - high
     - Every table write arms a placement fence, shown in ``STATUS``,
       that clears once every segment checked before it has had its
       writes accepted or dropped.
     - ``+test=ahb``; message model; ``+case=fence`` (P4, M6)
   * - R2-3
     - An AHB context write between a segment's context read and its
       check stage was overwritten by that segment's write-back.
     - high
     - The AHB context access takes a tracker slot in a freed cycle, as
       a segment does.
     - ``+test=ahb``; pipeline model; ``+case=contexts`` (P7, P9)
   * - R2-4
     - A 32-bit AHB write to a wider entry had no defined effect, so a
       half-written region could translate through new pages with an
       old bound.
     - medium
     - Entries are written whole, in one core cycle, from a holding
       register by a command write.
     - ``+test=ahb``; ``+case=fence`` (M4)
   * - R2-5
     - An AHB transfer addressed while the slave was still held by its
       reset synchronizer ended OKAY and was lost.
     - medium
     - The address phase is recorded in flops that the synchronized
       reset does not clear, and the transfer is served with wait states
       once the reset ends.
     - ``+test=resets`` (``hready`` driven apart from ``hreadyout``)
   * - R3-1
     - An AHB context read waited 8 cycles before it held back first
       beats, so a 1,502-byte segment that opened in those cycles went
       ahead of it, and the read ended 8 cycles past its 64-cycle bound
       (``+test=ahb +seed=20``).
     - medium
     - The access holds back first beats from the cycle it reaches the
       core until it has its tracker slot.
     - ``+test=ahb`` at seeds 1, 2, 3, 7, 20, 42, 99 and 1234
   * - R3-2
     - The netlist put an inverter on each of the 544 feedthrough bits
       between the two stations and another ahead of ``ft_out``, because
       the scan flops have only an inverted output and synthesis kept
       the registers' polarity. Repair then drove the long station nets
       through inverter pairs. The requirements allow no logic between
       the stations.
     - medium
     - Each station gives its output inverted, so the bus runs inverted
       between the stations and no cell is needed. The routing stage
       makes buffers of the inverters that repair puts on these paths,
       and every port has a buffer of its own at its pin.
     - ``make check-feedthrough`` on the final netlist (every bit passes
       two station flops on chain 0 with buffers alone); its self-test
       case with one inverter put back fails
   * - R3-3
     - The monitor keep-out was tested only on the placed DEF, with a
       0.11 um tolerance on M4, so a wire routed over the box would not
       have been seen.
     - medium
     - The routed layout is tested. Only M4 stubs to the monitor's own
       pins may enter the box, inside the 0.1 um openings at its pin
       sides.
     - ``make check-keepout`` on the final DEF; its self-test cases with
       a wire across the box, a stub reaching too far and a cell in the
       halo fail
   * - E1-1
     - The register tables were to change only through a patch applied
       under ``build/``. The delivered netlist would then read ``ID`` as
       0x44445002 while the interface description still gave
       0x44445001 and no ``threshold`` or ``over_temperature``, so a
       test written from the documents fails on the netlist, and
       nothing in the repository says how to program the new fields.
     - medium
     - Only RTL, testbench and model changes are patches. The interface
       description and the specification are edited in place to describe
       release 1.2, and say what release 1.1 lacks.
     - ``+test=threshold`` of the patched testbench, written from the
       edited interface description (``ID``, a threshold of 0, of 0xFFF
       and equal to the reading, each reset alone). In release 2.0 it is
       a run of the main testbench.
   * - E1-2
     - The plan named the equivalence checker by its product name.
       Carried into ``doc/`` or the ECO scripts, a file outside
       ``tools/`` would name a tool of the flow.
     - low
     - The documents and scripts say "the equivalence checker", and its
       command stays in the make include under ``tools/``.
     - ``make check-tool-names``, which fails on any file outside
       ``tools/`` that names a flow tool; its self-test case with a
       named tool fails
   * - S2-1
     - Spare flops tied off with no clock. An unclocked register stops
       the constraint check, the sign-off command's early and
       constrained checks, the scan stage's count of unclocked scan
       flops, the clock-tree check and the floorplan check's one-chain
       rule.
     - high
     - Each spare flop hangs on a ``clk`` leaf of the clock tree, its SE
       on the scan-enable tree, and its SI and QN in a ``clk`` chain
       stitched by the scan stage. Only its D is tied low.
     - The CI flow through global placement and the early check; ``make
       check-scan`` through every chain; ``make check-clock-tree``;
       ``make check-spares``
   * - S2-2
     - An outline derived from the cell area moves by one 0.432 um step
       when the cell area leaves a window of about 65 um2, and the spare
       cells alone add 117.6 um2. The east edge, its pins and its macros
       would move, and a top built on release 1.1 would no longer fit.
     - high
     - The outline is fixed at release 1.1's 395.712 x 159.840 um in the
       flow settings, and the floorplan stage stops when the utilization
       lies more than 1.5 points from 48%.
     - ``make check-abstract-release``, against the committed table of
       release 1.1's abstract; the sign-off command's die-area goal
   * - S2-3
     - A 30 um leg on M2 to M4 carries 4.6 to 5.7 fF. Behind an x1 gate
       it costs about 30 ps at SS, and a one-gate fix 60 to 80 ps,
       against a worst setup slack of +72.9 ps.
     - medium
     - The spare gates are x2 wherever the kit has one (AOI22 and OAI22
       are x1).
     - The fix-cost table of *Shinyanga-DDP floorplan and clocking*,
       Spare cells (``scripts/fix_cost.py``): with the wire's own delay
       and one load pin, a leg costs 21.5 to 26.2 ps behind an x2 gate
       and 33.9 to 41.4 ps behind an x1 gate, and a fix at 30 um on both
       sides 99 to 139 ps
   * - S2-4
     - A grid of 12 by 5 groups leaves 32.5 um from the point between
       four groups to the nearest one.
     - medium
     - A grid of 12 by 6, whose farthest point lies 29.8 um from a
       group.
     - ``make check-spares``, the reach from every site of the rows to
       the nearest group
   * - S2-5
     - About two or three groups lie within 30 um of any point. ECO 1
       needed 118 cells, 20 of them only to decode ``ID`` again, so a
       later revision of ``ID`` would use up the spares near the read
       multiplexer.
     - medium
     - The revision field of ``ID`` comes from 8 tie cells of its own,
       one a bit, do-not-touch, which a later revision rewires in metal.
     - ``make check-spares`` (the ID tie cells in place, each driving the
       read multiplexer); the ``ID`` read of ``+test=ahb``
   * - F2-1
     - An AHB context read of stream S reaches the core while a tagged
       segment of S whose beats carry more bytes than ``rx_length`` is
       arriving. The read took its tracker slot between two beats of the
       segment and copied the context before the last beat set the
       mismatch. It returned ``error`` 0, wrote that copy back, and the
       next segment of S was placed.
     - high
     - The access takes its slot only once the arriving segment has
       issued its last beat. The port takes no first beat while the access
       waits, and first beats already taken go first, so that no slot can
       copy a context before the segment that owns it has ended.
     - ``+test=errors`` (context reads swept over a mismatched segment's
       beats, a second read, and the next segment dropped)
   * - F2-2
     - One-beat segments offered on consecutive cycles behind short ones.
       The port took them one a cycle while their headers enter one in two
       cycles, and the placement backlog counted neither the waiting first
       beats nor the decisions still to come, so a first write came 15 to
       16 cycles after its first beat.
     - high
     - The aligner counts when the beats already taken issue and when
       placement will have room, and takes a first beat only while its
       first write comes within 14 cycles (*Shinyanga-DDP specification*,
       Pipeline). Placement finishes a segment at most every second cycle,
       so completions never wait for room while ``cpl_ready`` is high.
     - ``+test=short`` and the bursts at the end of ``+test=workload``;
       every run judges the limit on segments sent without backpressure
   * - F2-3
     - ``CONTROL`` changes from 0x3 to 0x5, or from 0x0 to 0x7. The three
       monitor control bits crossed to ``sensor_clk`` through separate
       synchronizers, so for one cycle the monitor could see a value that
       software never wrote, such as averaging 0.
     - medium
     - The bits cross as held data with a toggle and an answer, and a new
       value waits until the monitor side has taken the last one.
     - ``make check-crossing`` (each synchronizer bit resolving a cycle
       late at random)
   * - F3-1
     - ``CONTROL`` is written 0 to 5 ``hclk`` cycles after ``hresetn``
       rises. The fabric side sent the value at once, before the monitor
       side had left reset, and the monitor side then waited for a toggle
       of 0 that never came, so the controls stayed locked until the next
       reset.
     - high
     - The monitor side takes the held bits on every change of the toggle
       once it has left reset, a change made before then included, and
       the held bits have no reset. Each other handshake was checked for
       ends that leave reset at different times (*Shinyanga-DDP
       specification*, Clocks and resets).
     - ``make check-crossing`` (``CONTROL`` written at each of the first
       40 ``hclk`` cycles after each reset); ``+test=resets``
   * - F3-2
     - Five completions wait on ``cpl_ready`` and segments with ``L``
       clear follow. The admission count stood still in every cycle
       without completion room, so the port took no first beat although
       placement was idle.
     - high
     - The count stands still only while a segment in placement is held
       by the output stage, a done entry or, for a segment that needs
       one, a completion.
     - ``+test=short`` (four segments with ``L`` clear placed while five
       completions wait)
   * - F3-3
     - One-beat segments behind a segment that needs one write more than
       its beats. A spare write given back at a decision lowered the count
       below the real backlog when a later segment's start had already
       been bound by it, and a length mismatch decided behind a starting
       segment cost a cycle before the first write, so a first write came
       15 cycles after its first beat. Without placement's backlog limit,
       a tagged header at byte 15 to 18, which the port counts as
       straddling, lost its first beat's write from the count, so the
       first write drifted to 23 cycles over long unaligned segments.
     - high
     - The count keeps every older spare write once a start leaves less
       slack than the spares held before it, counts a tagged header up to
       byte 18 in its first beat, and placement applies a known mismatch
       at the decision when the decision's end is one of the two oldest,
       and otherwise in the cycle in which the segment starts.
     - ``make check-admission`` (every list of up to five segments over
       20 classes, of four over 40 and of five over 24, random lists,
       streams of 2,000 segments and backpressure); the burst case of
       ``+test=short``; ``+test=unaligned``
   * - F3-4
     - Tagged segments of two to five beats that need one write per beat,
       back to back. A backlog limit in placement and the spare write
       reserved for every segment until its decision held the port, at
       0.70 to 0.94 beats per cycle.
     - medium
     - The backlog limit is gone, and the port reads a tagged segment's
       host lane from ``TO`` and reserves its spare write only when the
       payload needs it.
     - the short-segment phase of ``+test=workload``; the rates of
       ``make check-admission``
   * - F4-1
     - A tagged 100-beat segment at host lane 19, which needs one write
       more than its beats, pauses for 6 cycles after its fourth beat, and
       ``wr_ready`` is low from cycle 20 to 129. A one-beat segment offered
       behind it was taken at cycle 210 and written 15 cycles later. The
       first beat after the pause restarted the count at its own start and
       dropped the spare write that its segment still owed.
     - high
     - A spare write, and a write that waits for the next beat's bytes
       when the payload lies further into its beat than into its host
       line, stays in the count above the later beats of its segment
       until the last beat is taken, also while placement is idle in a
       pause. The port holds the next segment a cycle longer.
     - the paused case of ``+test=short``; ``make check-admission``
       (``paused`` mode, pauses inside segments and backlogs)
   * - F4-2
     - Untagged segments of two and three beats whose payload keeps its
       offset in the beat, back to back on eight streams, are taken at
       0.71 and 0.82 beats per cycle. Their host lane comes from the
       descriptor, which is read 6 cycles after the header, so the port
       counts each one's spare write until its decision.
     - medium
     - The port sees the same beats whatever the descriptor's address,
       and the decision comes about 10 cycles after the first beat, so the
       lane must reach the port earlier. The context keeps the lane of
       the descriptor at the ring head, which the read of the head before
       it finds, and the tracker hints each untagged segment's lane to
       the port at cycle 3. The spare write is given back at the hint.
       A lane known within 4 cycles of the first beat was found to be
       enough in the front-end bench, and 5 cycles too late.
     - the short-segment phase of ``+test=workload``; goal
       ``bench_rx_beats_per_cycle``; ``make check-admission`` (``rate``
       set, untagged segments)
   * - F4-3
     - A tagged segment with ``rx_offset`` 8 and ``rx_length`` 30 carries
       152 bytes in five beats, with a pause of 6 cycles after beat 2. Its
       one write waited for the segment's end and came at cycle 16,
       although the beats had run past ``rx_length`` at beat 2, and the
       mismatch, known only after the segment started, held it a cycle
       more.
     - high
     - The aligner flags a segment whose beats have run past
       ``rx_length``, and placement then issues its last write without
       waiting for the end, because the placed length is final.
     - the run-past cases of ``+test=errors``; ``make check-admission``
       (``overlong`` mode)
   * - F4-4
     - ``wr_ready`` is low in cycles 17 to 20 behind a 17-beat segment, and
       a two-beat segment is taken at cycle 21. Its first ``wr_valid``
       came at cycle 36, 15 cycles after its first beat. The full output
       stage frees a place only in the cycle after ``wr_ready`` rises, so
       placement stayed held at cycle 21, which the count, taken a cycle
       earlier, had counted as a cycle of progress.
     - high
     - While placement is held or the done or completion queue is full,
       the port takes a first beat only with one cycle more of room.
     - ``make check-admission`` (``backlog`` set)
   * - F4-5
     - ``cpl_ready`` is low for 136 cycles while one-beat segments with
       ``L`` set fill the completion queue, and rises at cycle 178. A
       one-beat segment with ``L`` set taken at cycle 181 is written 15
       cycles after its first beat, because its finishing write waits two
       cycles for completion room while the queue drains. A segment taken
       in the cycle after a single cycle of ``wr_ready`` low is also
       written after 15 cycles, because the stall reaches placement only
       after the port has decided. Five of the backlog set's 160,000
       lists show it, with the first beat taken 1 to 4 cycles after
       backpressure ended.
     - low
     - None in this release. The count does not follow the completion
       queue's drain, which depends on when the tracker releases each
       completion, and ``wr_ready`` is kept off the port's decision, which
       would otherwise cross the die within a cycle. The front-end bench
       reports such a first write as a residual miss when its first beat
       comes within 8 cycles after backpressure and the write at most 2
       cycles late, and fails on any other.
     - ``make check-admission`` (``backlog`` set, residual misses)
   * - F5-1
     - An AHB context read of stream S takes a slot at cycle 3 behind an
       untagged one-beat segment U0 with ``L`` set, and an untagged
       segment U1 of S takes its slot at cycle 5. At U1's cycle 2 the
       youngest older slot of S is the read's, which has not passed its
       check stage. If it showed the lane of the head before U0 moved it,
       U1's spare write would be given back, and a segment taken behind
       U1 with no slack would be written at cycle 15.
     - medium
     - Every slot, an AHB access's included, holds ``head_lane_known``
       at 0 from the cycle it is taken until its check stage, or its
       final stage for an untagged segment.
     - pipeline model (lane hint property, variant 12); the lane-hint
       cases of ``+test=untagged`` (context writes followed at once by
       traffic)
   * - F5-2
     - Short untagged segments get no hint when they come less than
       seven cycles apart on one stream, after a tagged segment that
       copied an unknown lane, after a context write, or when the next
       descriptor was not posted when the segment before read it (always
       so in a ring of one descriptor). They are then taken at 0.71 and
       0.82 beats per cycle, as before the change, which the plan's first
       text did not state in full.
     - medium
     - The specification lists every case. A lane broadcast to younger
       tagged slots would remove one of them, and no cheap fix removes
       the others, so they are a stated limit.
     - single-stream rates of ``+test=untagged``, reported (open)
   * - F5-3
     - Context bits 109:104 read back as written in releases 2.0 to
       2.0.3 and as the engine left them in release 2.0.4, under the
       same ``ID``.
     - low
     - The interface states the change and that software needs neither
       field.
     - every context read of the main testbench
   * - F5-4
     - Software posts descriptor D1 again with another buffer after the
       segment before it recorded D1's lane. The next segment's hint then
       gives back a spare write that it needs, and a later first write
       comes at cycle 15.
     - low
     - The interface forbids writing a posted descriptor again before
       its message completes, and states the cost if it is done.
       Placement itself uses the descriptor as read.
     - none; the rule is software's
   * - F5-5
     - The hint takes context data from both wings of context banks and
       is used by the aligner at the north edge a cycle later, and the
       plan gave no timing budget for either cycle.
     - low
     - The hint is registered in the tracker and taken by the aligner in
       the next cycle. The layout's timing reports give both paths.
     - ``make signoff`` (timing)
