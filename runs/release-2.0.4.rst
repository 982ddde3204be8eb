Release 2.0.4
=============

Release 2.0.4 is release 2.0.3 with finding F4-2 of the design review
mended by a change of the architecture, the lane hint, which the review
of that change checked from the requirements and the plan alone
(findings F5-1 to F5-5). It has the same ports, registers (``ID`` still
reads 0x44445002), outline, macros, pins and spare groups. The stream
context now keeps the lane of the descriptor at its ring head in bits
109:104, which earlier releases read back as written. The change touches
the tracker, the untagged path and the aligner's admission count, so the
layout was built again from synthesis. No ECO script or metal patch was
written for it.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - Recording
     - ``846737e``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 21:23 to 22:05 on 26 December 2026; both exited 0
   * - Release
     - ``b5e415f``
     - ``make signoff SIGNOFF_RELEASE=1``, then ``make handoff``
     - 22:06 to 22:56 on 26 December 2026; both exited 0

Both runs started in a fresh clone with ``build/`` empty and an empty
HOME, and built everything from synthesis. Both built the same final DEF
and netlist (MD5 ``127fc3d0...`` and ``54b73983...``) as
the trial build r42 of ``ac7fbe2``, whose RTL and flow equal
``846737e``'s. ``b5e415f`` adds to ``846737e`` the record and the run
list, none of which the layout reads.

Cause and fix
-------------

**F4-2, untagged short segments below one beat per cycle.** The port
reserves a spare write for a segment whose header ends in its first
beat, for a host line beyond its beats, and gives it back once it knows
that the payload needs no more writes than beats. A tagged segment's
lane is in ``TO`` at the port. An untagged segment's lane is the
descriptor's address plus ``MO``, read at cycle 6, so its spare write
stayed in the count until its decision, about 10 cycles after its first
beat. Back to back, the port then held two-beat segments to one every
2.83 cycles. A trial in the front-end bench, which handed each segment's
true lane to the count a fixed number of cycles after its first beat,
kept every untagged size at 1.0 beats per cycle with the lane at 4
cycles or earlier, and gave 0.860 for two beats at 5 cycles and 0.752
at 8.

The context now keeps ``head_lane`` and ``head_lane_known``. An untagged
segment with ``L`` set reads the next ring head as well at cycle 6, in
another bank, and its final stage leaves the lane of the head it leaves
behind in its slot, from which the write-back takes it to the SRAM. At
cycle 2 the tracker adds the low bits of ``MO`` to the lane of the
context that the segment sees, from the SRAM or the youngest older slot
of its stream, and hands the port a hint at cycle 3. A slot reads as
unknown from the cycle it is taken until its segment has passed its
final stage, or its check stage for a tagged segment or context access,
so a hint never comes from a head that is about to move. The aligner
gives the spare write back at the hint. On the RTL of release 2.0.3 the
workload run's untagged figures were::

    FIGURE untagged_short2_rx_beats_per_cycle 0.7067
    FIGURE untagged_short3_rx_beats_per_cycle 0.8197

and on release 2.0.4 all four untagged sizes give 1.0000. The hint is
known only in the cases that the specification lists. Back to back on
one stream, two- and three-beat messages still run at 0.7143 and 0.8182
beats per cycle, which is open (F5-2).

The review of the change raised five findings. F5-1, a context access's
slot showing a stale lane, was already excluded by clearing every slot's
known bit when it is taken, and the pipeline model's broken variant 12
shows the case. F5-2 to F5-5 changed the specification and interface:
the cases without a hint, the new read-back of bits 109:104, the rule
that software never rewrites a posted descriptor before its message
completes, and the timing of the hint, which the layout reports give.

Layout
------

Build r42-1 of the first lane-hint RTL routed clean but missed setup by
52 ps on the untagged path's 64-bit address plus ``MO`` into the
tracker's decision address, with 67 ps of ``clk`` spread against it. The
upper half plus one is now formed from the descriptor read a cycle
earlier, and the final stage adds ``MO`` to the low half alone. The
change stage also stopped on open nets: a setup repair pass that changed
no cell had taken the wires off the 159 nets it tried, and the stage
routed only after a pass that changed cells. Every pass now routes
again, and a pass that changes nothing ends the loop.

Build r42-2 met setup at placement and after the clock tree, but the
detailed router left 147 violations, 108 of them shorts, on M6 at the
pin edge of context bank 1, where the global route asked for 143% of
what the router can fill. Release 2.0.3 had its tightest spot in the
same channel at 139% and closed. A second call of the router left 121,
so the run was stopped. The cell density cap of the macro channels went
from 40% to 30%, and build r42-3 routed with no violation, +29.7 ps at
SS after routing, and needed only the hold repair (288 cells) in the
change stage, ending at +32.1 ps with no pin over the slew limit. The
route stage keeps the second router call for a route that stalls.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - r42-1
     - lane hint (``bd27799``)
     - routed -52.1 ps at SS; change stage stopped on open nets
   * - r42-2
     - address add split, every change-stage pass routed (``2625f04``)
     - clock tree +20.3 ps; 147 router violations left, stopped
   * - r42-3
     - channel density cap 30% (``25546d4``)
     - routed +29.7 ps, final +32.1 ps (flow's own timing)

Verdicts
--------

Recording run, from ``846737e`` (``make signoff SIGNOFF_RECORD=1``
exited 0, then ``make handoff`` exited 0 with the views up to date)::

    PASS  slack        36 of 36 items passed, 378 s
    PASS  bench        17 of 17 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 656 s
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  mutants      2 of 2 items passed, 1376 s
    PASS  clocks       16 of 16 items passed, 1535 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       15 of 15 items passed, 218 s
    SIGNOFF PASS shinyanga_ddp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    8 passed, 0 failed                      (own checks)
    5 passed, 0 failed                      (hand-off checks)

Release run, from ``b5e415f`` (``make signoff SIGNOFF_RELEASE=1`` exited
0, then ``make handoff`` exited 0)::

    PASS  faults       15 of 15 items passed, 224 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS shinyanga_ddp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    8 passed, 0 failed                      (own checks)
    5 passed, 0 failed                      (hand-off checks)

Its final DEF and netlist equal the recording run's.

The mutant check caught 29 of 30 and 19 of 20, also by the main
testbench alone. The survivors are the tracker's fence mutant (line 753
of ``ddp_segment_tracker.sv``) and the table request's reopening (line
425 of ``ddp_ahb.sv``), as in release 2.0.3. The only uncovered lines
are the count's ceiling at lines 220 and 221 of ``ddp_header_align.sv``.
The 15 planted faults are the 12 of the threshold logic and three of the
lane hint (a hint that ignores the known bit, a context write that keeps
it, and a segment that leaves the lane of the head it used), each caught
by its run. ``check-liberty`` compared 8,310 arcs at each of SS, TT and
FF, none outside 5.0 ps, the worst 1.17 ps at SS, 0.86 ps at TT and
0.74 ps at FF. The netlist for LVS matches the final DEF in 285,017 pins
on 71,961 nets. ``make check-spares`` passed 22 of 22, with the worst
site 29.916 um from a group.

Figures
-------

.. list-table:: Release 2.0.3 against release 2.0.4 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 2.0.3
     - Release 2.0.4
   * - Setup at SS (ps)
     - +64.6 (``rx_first`` to ``u_align.bytes_left[13]``)
     - +41.2 (``u_align.give_back_last[1]`` to ``u_align.rx_ready``)
   * - Hold at FF (ps)
     - +7.1 (``u_tagged.stage5_end[3]`` to the scan input of
       ``u_tracker.context_hold[99]``)
     - +8.0 (``u_untagged.descriptor_address[1]`` to the scan input of
       ``u_untagged.table_rdata[0]``)
   * - Hold delay cells (``make hold-cells``)
     - 4,140 (2,293 on input ports, 1,147 on scan links, 694 between
       registers)
     - 4,641 (2,826 on input ports, 1,634 of them on ``ft_in``, 986 on
       scan links, 824 between registers)
   * - ``clk`` insertion at SS, mean and spread over the registers (own
       check)
     - 257.9 ps, 42.7 ps over 15,074
     - 248.5 ps, 57.7 ps over 15,141
   * - Clock slew at TT (ps)
     - 37.6
     - 48.9
   * - Port-register skew at SS, TT and FF (ps)
     - 20.8, 20.9, 22.0
     - 41.1, 39.9, 39.7
   * - Static drop, VDD and VSS
     - 1.41% (9.9 mV), 1.54% (10.8 mV)
     - 1.40% (9.8 mV), 1.53% (10.7 mV)
   * - Power on the workload's long segments, TT
     - 172.6 mW
     - 172.9 mW
   * - Utilization at the floorplan, with the spares, and routed
     - 47.65%, 47.83%, 50.9%
     - 47.76%, 47.95%, 51.0%
   * - Cells
     - 50,307 after synthesis (50,188 by the sign-off command's count);
       68,506 standard cells in the final layout
     - 51,071 after synthesis (50,960 by the sign-off command's count);
       69,539 standard cells in the final layout
   * - SLVT share (own check)
     - 6.6%, 4,551 cells
     - 6.2%, 4,310 cells
   * - Receive beats per cycle, untagged two and three beats on eight
       streams
     - 0.7067, 0.8197
     - 1.0, 1.0
   * - Receive beats per cycle, untagged two and three beats on one
       stream
     - not measured
     - 0.7143, 0.8182
   * - First write, worst over the runs (cycles)
     - 14
     - 14
   * - Mutants caught, of 30 and of 20
     - 29 and 19 (28 of 30 by the main testbench alone)
     - 29 and 19 (the same by the main testbench alone)
   * - Lines and branches covered
     - 99.8% and 99.8%
     - 99.8% and 99.8%

The clock figures grew, all within their limits (port-register skew 50
ps, clock slew 60 ps). The placement differs from release 2.0.3's by the
lower channel density and the added logic, and the cause of the larger
spread was not traced.

Not run or not checked
----------------------

- ``make timing-classes`` was not run on this layout. ``make
  bench-four-state`` on the RTL of ``45ebdf2`` (the same as ``846737e``)
  passed 11 of 12 runs; the errors run stops at core cycle 3122 on an
  unknown core handshake output after the core reset, as it did at cycle
  3333 on releases 2.0.2 and 2.0.3, and the cause was not traced.
- The front-end bench takes the tracker as a fixed decision delay and
  the lane hint as the bench gives it, so the hint's own rules are
  covered by the main testbench and the pipeline model only.
- The pipeline model's broken variants 12 to 14 have no directed case in
  the testbench of counterexamples.
- Finding F4-5 stays open; its residual misses did not appear in this
  release's front-end bench lists, which are drawn differently from
  release 2.0.3's.
- No top was routed against the abstract, and no metal-only change was
  tried on the database.
