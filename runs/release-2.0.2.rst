Release 2.0.2
=============

Release 2.0.2 is release 2.0.1 with four faults of its RTL mended,
findings F3-1 to F3-4 of the design review. It has the same ports,
registers, outline, macros, pins and spare groups. The changes touch the
admission logic at the head of the pipeline, placement's decision and
mismatch logic and the monitor crossing, far more than the spare groups
near those units could give, so the layout was built again from
synthesis rather than changed in metal on the release 2.0.1 database.
No ECO script or metal patch was written for it.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - Recording
     - ``0c09569``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 14:15 to 15:02 on 26 December 2026; both exited 0
   * - Release
     - ``4e5e1d7``, which holds the record
     - ``make signoff SIGNOFF_RELEASE=1``, then ``make handoff``
     - 15:04 to 15:46 on 26 December 2026; both exited 0

Each run started in a fresh clone with ``build/`` empty and an empty
HOME, and built everything from synthesis, reusing no stage. Two earlier
runs of the same commands, in fresh clones of ``fcaa76a`` (12:08 to
13:01) and ``8cb7b0d`` (13:30 to 14:15), which differ from ``0c09569``
only in the testbenches, the documents and the open rows, gave SIGNOFF PASS with the
same figures, apart from the mutants and coverage below. All four built
the same final DEF and netlist (MD5 ``21239c14...`` and
``262a0b2e...``). ``4e5e1d7`` adds to ``0c09569`` only the
record, the documents and the pictures, none of which the layout reads.

Causes and fixes
----------------

**F3-1, the monitor controls locked after a fabric reset.** The fabric
side of the control crossing leaves reset as soon as ``hresetn``,
synchronized into ``hclk``, ends, and sent a ``CONTROL`` write at once.
The monitor side leaves reset one or two ``sensor_clk`` edges later and
then waited for the toggle to read 0, which never came, while the fabric
side waited for the answer. The monitor side now takes the held bits on
every change of the toggle once it has left reset, and the held bits
have no reset, so they change only with the toggle. The reading, table
request, table answer and status crossings were checked for ends that
leave reset at different times and keep their form. ``make
check-crossing`` now writes ``CONTROL`` at each of the first 40 ``hclk``
edges after each reset; on the RTL of release 2.0.1 it failed::

    CONTROL 0x0000ae11 written at hclk edge 1 after hresetn: monitor sees 0x0 eight sensor_clk cycles later

**F3-2, the port closed while completions wait.** The admission count
stood still in every cycle without completion room, so with five
completions waiting on ``cpl_ready`` the port took no first beat, also
for segments that need no completion. The count now stands still only
while a segment in placement is held by the output stage, a done entry
or, if it needs one, a completion. On the RTL of release 2.0.1 the short
run failed::

    BENCH FAIL: 4 of the 8 writes of four segments with L clear came within 300 cycles while five completions waited on cpl_ready

**F3-3, the first write at 15 cycles behind short segments.** The
admission count undercounted placement in three ways, each of which a
backlog limit in placement had hidden in part:

- A spare write given back at a segment's decision lowered the count
  even when a later segment's start had already been bound by the
  count. The count now keeps every older spare write once a start leaves
  less slack than the spare writes held before it.
- A length mismatch decided behind a segment that starts in the same
  cycle was applied only once its segment was active, a cycle later, and
  one known only after the decision cost two cycles. Placement now
  applies a known mismatch at the decision when its end is one of the
  two oldest, and otherwise in the segment's first cycle.
- The port reads every header from byte 15 on as straddling, and the
  count then gave the first beat no reserve. A tagged header up to byte
  18 ends in the first beat, whose payload needs its own write. Without
  the backlog limit, the unaligned run's first write drifted to 23
  cycles over its long segments. The port now registers whether such a
  header is tagged, and the count takes the beat as a first beat.

The bound is checked by ``make check-admission``, a bench of the
aligner, placement and completion RTL with the tracker replaced by a
fixed decision 7 cycles after each header, without backpressure. It
runs every list from reset of up to five segments over 20 classes of
beat count, header place and host lane (3.2 million lists), of four over
40 classes with failed checks, length mismatches and completions (2.56
million), and of five over 24 classes with idle cycles, untagged headers
and part-filled beats (8 million); 1.6 million random lists of 2 to 12
segments of any ``rx_offset`` and up to 64 beats; 80 streams of 2,000
segments; the burst case; and random backpressure, under which no queue
of placement or completion may overrun. A copy of this RTL with the
admission limit raised by two fails it (the check's self-test). The
bench takes each segment's decision as a fixed delay, so stalls of the
tracker and table accesses lie outside it. The main testbench runs
those.

**F3-4, short segments below one beat per cycle.** Placement's backlog
limit (at most 10 staged beats and fewer than two decided segments)
gated every first beat, and the count reserved a spare write for every
segment until its decision. The limit is gone, and the port reads a
tagged segment's host lane from ``TO`` and reserves the spare write only
when the payload needs it. An untagged segment's lane is known only at
its descriptor read, so untagged segments of two and three beats are
still taken more slowly.

.. list-table:: Receive beats per cycle on short segments sent back to back that need one write per beat, ``+test=workload`` at seed 1 (release 2.0 as measured for finding F3-4)
   :header-rows: 1

   * - Beats per segment
     - Release 2.0, tagged
     - Release 2.0.1, tagged and untagged
     - Release 2.0.2, tagged
     - Release 2.0.2, untagged
   * - 2
     - 0.68
     - 0.7042
     - 1.0
     - 0.7067
   * - 3
     - 0.80
     - 0.8596
     - 1.0
     - 0.8197
   * - 4
     - 0.80
     - 0.8016
     - 1.0
     - 1.0
   * - 5
     - 0.94
     - 0.9381
     - 1.0
     - 1.0

The goal ``bench_rx_beats_per_cycle`` takes the lowest of the long
segments and the four tagged sizes, and the workload run fails below
1.0, as it did on the RTL of release 2.0.1. The untagged rates are
reported apart and stand as an open row of the project's own in
``signoff/pending``, because those of two and three beats miss the
requirements' one beat per cycle.

Verdicts
--------

Release run, from ``4e5e1d7``, with the release bars (``make signoff
SIGNOFF_RELEASE=1`` exited 0, then ``make handoff`` exited 0 with the
views up to date)::

    PASS  slack        36 of 36 items passed, 395 s
    PASS  bench        17 of 17 items passed, 422 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  clocks       16 of 16 items passed, 1552 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 176 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS shinyanga_ddp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    8 passed, 0 failed                      (own checks)
    5 passed, 0 failed                      (hand-off checks)

The ``record`` check matched all 32 recorded figures. The project's own
open row in ``signoff/pending`` did not stop the release bars, since no
check of the sign-off command reads it.

Recording run, from ``0c09569`` (``make signoff SIGNOFF_RECORD=1``
exited 0, then ``make handoff`` exited 0 with the views up to date)::

    PASS  slack        36 of 36 items passed, 474 s
    PASS  bench        17 of 17 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 684 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  mutants      2 of 2 items passed, 1421 s
    PASS  clocks       16 of 16 items passed, 1692 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 233 s
    SIGNOFF PASS shinyanga_ddp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    8 passed, 0 failed                      (own checks)
    PASS  check-abstract-release (1 s)
    PASS  check-liberty (326 s)
    5 passed, 0 failed                      (hand-off checks)

The mutant check caught 29 of 30 and 19 of 20, 28 of 30 by the main
testbench alone. The survivors are the tracker's fence mutant (line 697
of ``ddp_segment_tracker.sv``) and the table request's reopening (line
425 of ``ddp_ahb.sv``), which the testbench notes explain. The placement
mutant at line 509 of ``ddp_placement.sv``, which survived the run from
``8cb7b0d``, is caught by the errors run's rounds of mismatched segments
cut as they start. ``check-abstract-release`` found the abstract equal to
the committed table of release 1.1's, 6,514 rows. ``check-liberty``
compared 8,310 arcs at each of SS, TT and FF, none outside 5.0 ps, the
worst 1.03 ps at SS, 0.80 ps at TT and 0.54 ps at FF. The netlist for
LVS matches the final DEF in 281,908 pins on 70,871 nets. ``make
check-spares`` passed 22 of 22, with the worst site 29.916 um from a
group. CI (``.ci/run``) passed on a clean clone of ``4e5e1d7`` with an
empty HOME: 10 passed, 0 failed, in 635 s.

Figures
-------

.. list-table:: Release 2.0.1 against release 2.0.2 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 2.0.2
   * - Setup at SS (ps)
     - +53.2 (``rx_first`` to ``u_align.bytes_left[8]``)
     - +57.8 (``u_align.undecided[0]`` to ``u_align.spare_held[0]``)
   * - Hold at FF (ps)
     - +7.4 (scan link ``u_tx_station_west.held[225]`` to ``[233]``)
     - +7.5 (``u_untagged.descriptor_address[4]`` to the scan input of
       ``u_untagged.table_rdata[66]``)
   * - Hold delay cells (``make hold-cells``)
     - 4,422 (2,935 on input ports, 1,091 on scan links, 369 between
       registers)
     - 3,835 (2,624 on input ports, 1,967 of them on ``ft_in``, 933 on
       scan links, 278 between registers)
   * - ``clk`` insertion at SS, mean and spread over the registers (own
       check)
     - 267.8 ps, 39.8 ps over 15,081
     - 245.2 ps, 39.4 ps over 15,070
   * - Clock slew at TT (ps)
     - 36.0
     - 38.1
   * - Port-register skew at SS, TT and FF (ps)
     - 23.1, 24.2, 25.9
     - 21.2, 19.2, 22.2
   * - Static drop, VDD and VSS
     - 1.41% (9.88 mV), 1.54% (10.8 mV)
     - 1.41% (9.87 mV), 1.54% (10.8 mV)
   * - Drop at the monitor's pins, VDD and VSS (own check)
     - 1.33 mV, 1.50 mV
     - 1.34 mV, 1.51 mV
   * - Power on the workload's long segments, TT
     - 172.7 mW
     - 172.8 mW
   * - Utilization at the floorplan, with the spares, and routed
     - 47.6%, 47.7%, 50.8%
     - 47.6%, 47.8%, 50.7%
   * - Cells
     - 49,505 after synthesis (49,484 by the sign-off command's count);
       68,148 standard cells in the final layout
     - 50,607 after synthesis (50,491 logic and register cells by the
       sign-off command's count); 68,449 standard cells in the final
       layout
   * - SLVT share (own check)
     - 7.6%, 5,201 cells
     - 8.6%, 5,858 cells
   * - Mutants caught, of 30 and of 20
     - 29 and 19
     - 29 and 19 (28 of 30 by the main testbench alone)
   * - Lines and branches covered
     - 99.8% and 99.8%
     - 99.8% and 99.8%
   * - First write after the first beat, testbench
     - 14 over long, short and burst traffic; judged away from table
       commands only
     - 14 over long, short and burst traffic, also near table commands;
       13 unaligned
   * - Run time of ``make signoff`` and ``make handoff``, from an empty
       ``build/``
     - 55 min
     - 47 min

The worst setup path now lies inside the admission count, from the
count of undecided segments into the flags of the spare writes held
before a bound start. The path from ``rx_first`` into the byte count of
the arriving segment, which bound release 2.0.1, is no longer the worst.
The layout took 587 fewer hold delay cells, 311 of them on input ports.

Not run
-------

- No top was routed against the abstract, which equals release 1.1's row
  for row.
- The hand-off SPEF was not compared with the sign-off command's
  extraction, and no path-class table (``make timing-classes``) was taken
  of this layout.
- The admission count's 14-cycle bound is checked by the front-end bench
  over exhaustive lists of up to five segments, random lists and
  streams, and by every run of the main testbench, not proved. The
  front-end bench takes the tracker as a fixed delay.
- Untagged segments of two and three beats are taken below one beat per
  cycle (open row of ``signoff/pending``).
- No ECO on the routed database was tried for these faults, so no ECO
  script or metal patch stands for them.
