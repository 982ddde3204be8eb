Release 2.0.1
=============

Release 2.0.1 is release 2.0 with three faults of its RTL mended,
findings F2-1 to F2-3 of the design review. It has the same ports,
registers, outline, macros, pins and spare groups. The changes add about
70 registers and their logic at the head of the pipeline and in the
monitor crossing, far more than the spare groups near those units
could give, and the fix cost through a spare gate is above the slack of
the paths they touch, so the layout was built again from synthesis
rather than changed in metal on the release 2.0 database.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - Recording
     - ``bed7e54``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 08:00 to 08:55 on 26 December 2026; both exited 0
   * - Release
     - ``a62a526``, which holds the record
     - ``make signoff SIGNOFF_RELEASE=1``, then ``make handoff``
     - 09:00 to 09:51 on 26 December 2026; both exited 0

Each run started in a fresh clone with ``build/`` empty and an empty
HOME, and built everything from synthesis, reusing no stage. Both built
the same final DEF and netlist (MD5 ``f9035d85...`` and
``237775b6...``), which is also the DEF of trial ``fix-03``
(``runs.csv``), built from the same RTL. ``a62a526`` adds to ``bed7e54``
only the record, the documents and the pictures, none of which the
layout reads.

Causes and fixes
----------------

**F2-1, a length mismatch lost behind a context read.** A context access
took its tracker slot in any cycle without a first beat or a header, so
also between two beats of the segment arriving at the port, and copied
that segment's context before its last beat had set the mismatch. The
access now takes its slot once the arriving segment has issued its last
beat. The port takes no first beat while the access waits, and first
beats already taken go ahead of it. The errors run sweeps a context read
over a mismatched segment's 33 beats. On the RTL of release 2.0 its
first read failed::

    BENCH FAIL: context read of stream 365 addressed at cycle 29119, ...
    reads error 0 last_error 15, expected error 1 last_error 15

**F2-2, the first write late behind bursts of one-beat segments.** The
port took one-beat segments one a cycle while their headers enter one in
two cycles, and its admission counted only staged beats and decided
segments. The aligner now keeps a model of the beats already taken, when
the last of them issues and when placement will have room for a new
first write, and admits a first beat only while its first write comes
within 14 cycles (*Shinyanga-DDP specification*, Pipeline). Placement
finishes a segment at most every second cycle, so that completions do
not wait for room while ``cpl_ready`` is high. On the RTL of release 2.0
the short and workload runs failed::

    BENCH FAIL: first write came 16 cycles after the first beat, limit 14 (test short, ...)

A probe of 900 bursts compared the model's bound with each segment's
first write and found none later. The first cut of the model took its
next state from the port inputs, and its worst paths ended in the
model's registers and ``rx_ready`` (``fix-01`` and ``fix-02``, at
-10.6 ps after the clock stage). The model now takes the last cycle's
step from registers, and the port inputs reach only the choice among
six candidate steps (``fix-03``).

**F2-3, the monitor controls crossing bit by bit.** ``CONTROL`` bits 2:0
crossed to ``sensor_clk`` through a three-bit synchronizer, so a
``sensor_clk`` edge inside their skew could show the monitor a value
that software never wrote. They now cross as held data with a toggle and
an answer. ``make check-crossing`` lets each synchronizer bit resolve a
cycle late at random, and on the RTL of release 2.0 failed with::

    ERROR: ... monitor sees average 1 enable 0 (CONTROL bits 2:0 = 0x2), which was not written after 0x0

Verdicts
--------

Release run, from ``a62a526``, with the release bars (``make signoff
SIGNOFF_RELEASE=1`` exited 0, then ``make handoff`` exited 0 with the
views up to date)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 214 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS shinyanga_ddp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    8 passed, 0 failed                      (own checks)
    5 passed, 0 failed                      (hand-off checks)

The ``record`` check matched all 23 recorded figures. Nothing was open.

Recording run, from ``bed7e54`` (``make signoff SIGNOFF_RECORD=1``
exited 0, then ``make handoff`` exited 0 with the views up to date)::

    PASS  slack        36 of 36 items passed, 660 s
    PASS  bench        17 of 17 items passed, 755 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 1685 s
    PASS  clocks       16 of 16 items passed, 1997 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 230 s
    figures: bench_first_write_latency_cycles=14 ... synth_cells=49484 cell_area_um2=10943 power_mw=172.72 setup_slack_ns=0.05323 hold_slack_ns=0.007423
    SIGNOFF PASS shinyanga_ddp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    8 passed, 0 failed                      (own checks)
    PASS  check-abstract-release (1 s)
    PASS  check-liberty (374 s)
    5 passed, 0 failed                      (hand-off checks)

``check-abstract-release`` found the abstract equal to the committed
table of release 1.1's, 6,514 rows. ``check-liberty`` compared 8,310 arcs
at each of SS, TT and FF, none outside 5.0 ps, the worst 0.99 ps
(``post_ready`` clock to output) at SS, 0.89 ps at TT and 0.63 ps at FF.
The netlist for LVS matches the final DEF in 279,786 pins on 70,570 nets.
``make check-spares`` passed 22 of 22, with the worst site 29.916 um from
a group, as in release 2.0. CI (``.ci/run``) passed on a clean clone of
``bed7e54`` with an empty HOME: 9 passed, 0 failed, in 699 s.

Figures
-------

.. list-table:: Release 2.0 against release 2.0.1 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.0.1
   * - Setup at SS (ps)
     - +62.0 (``wr_ready`` to ``u_placement.wr_data[21]``)
     - +53.2 (``rx_first`` to ``u_align.bytes_left[8]``)
   * - Hold at FF (ps)
     - +8.0 (scan link ``u_align.write_pointer[2]`` to ``[3]``)
     - +7.4 (scan link ``u_tx_station_west.held[225]`` to ``[233]``)
   * - Hold delay cells (``make hold-cells``)
     - 4,378
     - 4,422 (2,935 on input ports, 1,091 on scan links, 369 between
       registers)
   * - ``clk`` insertion at SS, mean and spread over the registers (own
       check)
     - 279.4 ps, 58.3 ps over 15,022
     - 267.8 ps, 39.8 ps over 15,081
   * - Clock slew at TT (ps)
     - 42.5
     - 36.0
   * - Port-register skew at SS, TT and FF (ps)
     - 27.3, 28.5, 29.5
     - 23.1, 24.2, 25.9
   * - Static drop, VDD and VSS
     - 1.69% (11.8 mV), 1.54% (10.8 mV)
     - 1.41% (9.88 mV), 1.54% (10.8 mV)
   * - Drop at the monitor's pins, VDD and VSS (own check)
     - 1.33 mV, 1.49 mV
     - 1.33 mV, 1.50 mV
   * - Power on the workload, TT
     - 172.5 mW
     - 172.7 mW, over the workload run's long segments
   * - Utilization at the floorplan, with the spares, and routed
     - 47.5%, 47.7%, 50.6%
     - 47.6%, 47.7%, 50.8%
   * - Cells
     - 50,329 after synthesis; 67,804 standard cells in the final layout
     - 49,505 after synthesis (49,484 by the sign-off command's count);
       68,148 standard cells in the final layout
   * - SLVT share (own check)
     - 5.5%
     - 7.6%, 5,201 cells
   * - First write after the first beat, testbench
     - 12 on long segments (not checked on short ones)
     - 14 over long, short and burst traffic; 12 on long segments
   * - Run time of ``make signoff`` and ``make handoff``, from an empty
       ``build/``
     - 1 h 22 min (recording run)
     - 55 min

The worst setup path now starts at the receive port. The aligner counts
down the bytes of the arriving segment to see a length mismatch at its
last beat, and that subtraction takes ``rx_length`` and ``rx_bytes``
straight from the port. The ``rx_ready`` path from the model's registers
has +59.8 ps. The clock tree came out tighter than release 2.0's, with
no change to its settings, so the port-register skew and the clock slew
fell. The power figure is now taken over the workload run's long
segments alone, which end at ``long_phase_end_ns`` (7,716 ns), because
the run ends with the short bursts of the latency check.

Not run
-------

- No top was routed against the abstract, which equals release 1.1's row
  for row.
- The hand-off SPEF was not compared with the sign-off command's
  extraction, and no path-class table (``make timing-classes``) was taken
  of this layout.
- The admission model was checked by simulation (the bench's latency
  check and a probe of random bursts, mismatches and header offsets),
  not by a proof. Short segments of two to five beats that need no more
  writes than beats are taken at 0.70 to 0.94 beats per cycle in that
  probe, against 0.67 to 0.94 on the RTL of release 2.0, whose admission
  throttled them as well.
