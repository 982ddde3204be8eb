Release 2.0.3
=============

Release 2.0.3 is release 2.0.2 with faults of its receive front end
mended, findings F4-1, F4-3 and F4-4 of the design review, and two more
found open, F4-2 and F4-5. It has the same ports, registers, outline,
macros, pins and spare groups. The mends add a state bit and a margin to
the admission count, which the aligner computes for six kinds of beat in
parallel, a new step kind for shifted tagged payloads, and two signals
between the aligner and placement. That is more than the spare groups
near those units could give, so the layout was built again from
synthesis rather than changed in metal on the release 2.0.2 database. No
ECO script or metal patch was written for it.

The goal ``bench_rx_beats_per_cycle`` takes the untagged short segments
since commit ``ca8782b`` and fails on them (F4-2), so the sign-off reads
SIGNOFF OPEN with the goal's row in ``signoff/pending``. No release run
was made, because the release bars allow nothing open.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - Recording
     - ``f0d4672``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 18:54 to 19:32 on 26 December 2026; both exited 0

The run started in a fresh clone with ``build/`` empty and an empty
HOME, and built everything from synthesis, reusing no stage. It built
the same final DEF and netlist (MD5 ``323d9b6e...`` and ``ed23a0c9...``)
as the trial build r35-6 of the same RTL. ``6ebf493`` adds to
``f0d4672`` the record and the run list, none of which the layout reads.

Causes and fixes
----------------

**F4-1, a write dropped from the count across a pause.** A segment that
needs one write more than its beats reserves a spare write at its first
beat. When the source paused inside the segment, placement went idle,
and the first beat after the pause restarted the count at its own
earliest start, dropping the spare write that still followed the
segment's last beat. With a backlog left by a ``wr_ready`` stall, the
port then took the next segment one cycle early. The count now keeps a
flag for a write that the segment arriving at the port still owes, sets
the later beats' starts against the count below it, and never counts a
pause below it. The front-end bench's backlog lists found the same loss
for a payload that lies further into its beat than into its host line,
or starts in the second beat, whose every write waits for the next
beat's bytes; the port reads that case from ``TO`` for a tagged segment
and placement reports it at an untagged segment's decision. On the RTL
of release 2.0.2 the short run's case failed::

    BENCH FAIL: short, backlog behind a paused segment, B at host lane 8: first beat taken at cycle 210, first wr_valid at cycle 225, 15 cycles, limit 14

**F4-3, the one write of a segment past rx_length held for its end.**
Placement held a segment's last write until its end was known. A
segment whose beats have run past ``rx_length`` has its placed length
final, but with a source pause after those beats its write waited for
the end and the apply cycle of its mismatch. A first mend let the write
leave once a beat was staged beyond those it reads; the backlog lists
showed that one beat late when the pause came right after the beat that
ran past ``rx_length``. The aligner now flags, at each beat it issues,
whether the segment's bytes exceed ``rx_length`` or reach it on a beat
that is not the last, and placement issues the last write before the
end while the flag is set. On the RTL of release 2.0.2 the errors run's
case failed::

    errors, tagged segment past rx_length with a pause, host lane 12: first beat taken at cycle 0, first wr_valid at cycle 16, 16 cycles (limit 14, judged by the run's latency judge)

**F4-4, the cycle after a stall.** A full output stage, done queue or
completion queue frees a place only in the cycle after backpressure
ends, but the count, taken a cycle before, counted that cycle as
progress. The port now takes a first beat with one cycle more of room
while placement is held or its done or completion queue is full. A term
for a write waiting at the placement port, which would have covered a
single cycle of ``wr_ready`` low as well, was tried and dropped: it put
``wr_ready``, on the south edge, into ``rx_ready`` on the north edge
within a cycle, and build r35-5 then missed setup by 85 ps at placement
and 74 ps after the change stage.

**F4-2 and F4-5, open.** F4-2 is the untagged short-segment rate. The
port sees the same beats whatever an untagged segment's descriptor
address, so no admission rule can tell a segment that needs a spare
write from one that does not before its decision, about 10 cycles after
its first beat; the design review gives the arithmetic. F4-5 is a first
write one cycle late when the first beat comes 1 to 4 cycles after a
stretch of ``wr_ready`` or ``cpl_ready`` low, while the output stage or
the completion queue drains. The front-end bench reports it as a
residual miss and fails on any miss more than 8 cycles after
backpressure or more than 2 cycles late.

The bound is checked by ``make check-admission`` over every list of up
to five segments from reset in three sets of classes (13.7 million
lists), every list of four over 32 classes with pauses inside segments
(1.05 million), 1.6 million random lists, 160,000 random lists with
pauses and 160,000 with pauses and stretches of ``wr_ready`` and
``cpl_ready`` low, 80 streams of 2,000 segments and the directed cases,
at 8 jobs. The bench takes the tracker as a fixed decision delay.

Layout
------

The first builds of the mended RTL met setup narrowly or not at all, and
the causes differed. In r35-1, the detailed router took a 150 um net of
the AHB table read data on a detour into the macro channel between two
context banks, and the sign-off found 429 ps of slew against 320 ps at
SS after the global route had passed it. The change stage now repairs
slew and setup on the extracted routes pass by pass, with placed cells
locked, and places and routes again only the cells that a pass adds or
resizes. In r35-5, placement missed setup by 85 ps on the SRAM read into
the region start comparison and by 24 ps on the ``wr_ready`` and
``rx_offset`` port paths, and no repair recovered it; removing the
``wr_ready`` term from the admission margin gave r35-6, which met setup
at +18.0 ps at placement and +57.6 ps routed, so the change stage ran
its hold repair alone. The flow's own timing of each build is in
``runs/runs.csv``.

Verdicts
--------

Recording run, from ``f0d4672`` (``make signoff SIGNOFF_RECORD=1``
exited 0, then ``make handoff`` exited 0 with the views up to date)::

    PASS  slack        36 of 36 items passed, 357 s
    PASS  bench        17 of 17 items passed, 436 s
    PASS  coverage     3 of 3 items passed, 437 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1296 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_rx_beats_per_cycle: 0.7067 (at least 1) [open: untagged segments of two and three beats ...]
    PASS  faults       12 of 12 items passed, 186 s
    SIGNOFF OPEN shinyanga_ddp (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    8 passed, 0 failed                      (own checks)
    PASS  check-liberty (314 s)
    5 passed, 0 failed                      (hand-off checks)

The mutant check caught 29 of 30 and 19 of 20, 28 of 30 by the main
testbench alone. The survivors are the tracker's fence mutant (line 697
of ``ddp_segment_tracker.sv``) and the table request's reopening (line
425 of ``ddp_ahb.sv``), as in release 2.0.2. The only uncovered lines
are the count's ceiling at lines 216 and 217 of ``ddp_header_align.sv``.
``check-liberty`` compared 8,310 arcs at each of SS, TT and FF, none
outside 5.0 ps, the worst 1.01 ps at SS, 0.84 ps at TT and 0.52 ps at
FF. The netlist for LVS matches the final DEF in 281,909 pins on 70,928
nets. ``make check-spares`` passed 22 of 22, with the worst site 29.916
um from a group. No release run was made. CI (``.ci/run``) passed on a
clean clone of ``097714b`` with an empty HOME: 10 passed, 0 failed, in
745 s.

Figures
-------

.. list-table:: Release 2.0.2 against release 2.0.3 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 2.0.2
     - Release 2.0.3
   * - Setup at SS (ps)
     - +57.8 (``u_align.undecided[0]`` to ``u_align.spare_held[0]``)
     - +64.6 (``rx_first`` to ``u_align.bytes_left[13]``)
   * - Hold at FF (ps)
     - +7.5 (``u_untagged.descriptor_address[4]`` to the scan input of
       ``u_untagged.table_rdata[66]``)
     - +7.1 (``u_tagged.stage5_end[3]`` to the scan input of
       ``u_tracker.context_hold[99]``)
   * - Hold delay cells (``make hold-cells``)
     - 3,835 (2,624 on input ports, 933 on scan links)
     - 4,140 (2,293 on input ports, 1,294 of them on ``ft_in``, 1,147 on
       scan links, 694 between registers)
   * - ``clk`` insertion at SS, mean and spread over the registers (own
       check)
     - 245.2 ps, 39.4 ps over 15,070
     - 257.9 ps, 42.7 ps over 15,074
   * - Clock slew at TT (ps)
     - 38.1
     - 37.6
   * - Port-register skew at SS, TT and FF (ps)
     - 21.2, 19.2, 22.2
     - 20.8, 20.9, 22.0
   * - Static drop, VDD and VSS
     - 1.41% (9.87 mV), 1.54% (10.8 mV)
     - 1.41% (9.9 mV), 1.54% (10.8 mV)
   * - Power on the workload's long segments, TT
     - 172.8 mW
     - 172.6 mW
   * - Utilization at the floorplan, with the spares, and routed
     - 47.6%, 47.8%, 50.7%
     - 47.65%, 47.83%, 50.9%
   * - Cells
     - 50,607 after synthesis; 68,449 standard cells in the final layout
     - 50,307 after synthesis (50,188 logic and register cells by the
       sign-off command's count); 68,506 standard cells in the final
       layout
   * - SLVT share (own check)
     - 8.6%, 5,858 cells
     - 6.6%, 4,551 cells
   * - Receive beats per cycle, untagged two and three beats
     - 0.7067, 0.8197
     - 0.7067, 0.8197
   * - First write, worst over the runs (cycles)
     - 14
     - 14
   * - Mutants caught, of 30 and of 20
     - 29 and 19 (28 of 30 by the main testbench alone)
     - 29 and 19 (28 of 30 by the main testbench alone)
   * - Lines and branches covered
     - 99.8% and 99.8%
     - 99.8% and 99.8%

Not run or not checked
----------------------

- No release run: the release bars allow nothing open, and the goal
  ``bench_rx_beats_per_cycle`` is open.
- ``make timing-classes`` and ``make bench-four-state`` were not run on
  this layout. In the four-state simulator the errors run stops at core
  cycle 3333 on an unknown core handshake output after the core reset,
  on this RTL and on release 2.0.2's bench alike.
- The front-end bench takes the tracker as a fixed decision delay, so
  slot and table-access stalls behind pauses and backlogs are covered
  only by the main testbench's runs.
- No top was routed against the abstract, and no metal-only change was
  tried on the database.
