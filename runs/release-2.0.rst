Release 2.0
===========

Release 2.0 is the next full-layer base of the block. It writes the
function of release 1.2 into the RTL (*Shinyanga-DDP interface*, AHB
registers), keeps release 1.1's outline, macros and pins, and adds 72
groups of spare cells over the standard-cell area (*Shinyanga-DDP
floorplan and clocking*, Spare cells), so that the next fix can be made
in the metal layers alone on its routed database. ``make signoff``
builds the layout from synthesis, runs every check of the sign-off
command on it, then the own checks, which now include ``check-spares``,
and the hand-off views with their checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - First recording
     - ``e3f23d4``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 20:47 to 22:01 on 25 December 2026; ``make signoff`` exited 2 on
       ``check-liberty`` (see below), ``make handoff`` 0
   * - Recording
     - ``feccf8d``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 22:18 to 23:40 on 25 December 2026; both exited 0
   * - Release
     - ``19fd410``, which holds the record
     - ``make signoff SIGNOFF_RELEASE=1``, then ``make handoff``
     - 23:41 on 25 December to 01:06 on 26 December 2026; both exited 0

Each run started in a fresh clone with ``build/`` empty and an empty
HOME, and built everything from synthesis, reusing no stage. All three
runs built the same final DEF and netlist (MD5 ``3d1a81ad...`` and
``675fa781...``), which is also the layout of the first trial build of
this code. ``19fd410`` adds to ``feccf8d`` only the record, the
documents and the pictures, none of which the layout reads.

The first recording run passed sign-off and the own checks, and its
hand-off views passed every check but ``check-liberty``, whose flat port
timing stopped at SS, TT and FF with ``get_property NULL is not an
object``. A maximum delay from ``rst_n`` also ends on the AND gate of the
core reset synchronizer's test bypass, which case analysis blocks, and
on this layout that unclocked end became the worst of its group, so the
script asked for the name of a clock that the end does not have.
``feccf8d`` passes over such ends, which have no arc in the model, and
widens the search until the clocked ends come through. On the first
run's views the check then passed at every corner, and the recording run
was made again from ``feccf8d``.

Verdicts
--------

Release run, from ``19fd410``, with the release bars (``make signoff
SIGNOFF_RELEASE=1`` exited 0, then ``make handoff`` exited 0 with the
views up to date)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 379 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS shinyanga_ddp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    8 passed, 0 failed                      (own checks)
    PASS  check-liberty (561 s)
    5 passed, 0 failed                      (hand-off checks)

Its figures line equals the recording run's, and the ``record`` check
matched all 22 recorded figures. Nothing was open.

Recording run, from ``feccf8d`` (``make signoff SIGNOFF_RECORD=1``
exited 0, then ``make handoff`` exited 0 with the views up to date)::

    PASS  slack        36 of 36 items passed, 974 s
    PASS  drc          3 of 3 items passed, 2062 s
    PASS  mutants      2 of 2 items passed, 2152 s
    PASS  clocks       16 of 16 items passed, 3120 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 364 s
    figures: ... synth_cells=50308 die_area_um2=63251 cell_area_um2=10844 power_mw=172.55 setup_slack_ns=0.062002 hold_slack_ns=0.007955
    SIGNOFF PASS shinyanga_ddp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  check-spares (12 s)
    8 passed, 0 failed                      (own checks)
    PASS  check-abstract (2 s)
    PASS  check-abstract-release (1 s)
    PASS  check-liberty (571 s)
    PASS  check-handoff-equivalence (20 s)
    PASS  check-lvs-netlist (21 s)
    5 passed, 0 failed                      (hand-off checks)

``check-abstract-release`` found the abstract equal to the committed
table of release 1.1's, 6,514 rows. ``check-liberty`` compared 8,310 arcs
at each of SS, TT and FF, none outside 5.0 ps and none without a
counterpart, the worst 1.10 ps (``wr_data[247]`` fall) at SS, 0.95 ps at
TT and 0.59 ps at FF. The hand-off netlist is equal to the RTL, and the
netlist for LVS matches the final DEF in 280,482 pins on 70,226 nets.

The record in ``runs/signoff.csv`` holds the run's figures for the level
``shinyanga_ddp``. Its rows for ``shinyanga_ddp_eco1`` are release 1.2's
and are no longer read.

Spare cells
-----------

.. image:: ../doc/spares.png
   :alt: The 72 spare groups (green) in the final layout of release 2.0

The picture shows the 72 groups (green) in the final layout, drawn by
``make spares-image`` with fill and tap cells hidden. The spare stage
placed them as follows::

    Core: 395.712 x 159.840 um for 9101 um2 of cells and 20930 um2 of macros, utilization 47.48%
    Spare cells: 864 in 72 groups, 117.6 um2, largest move 17.91 um
    Utilization with the spares: 47.67%

Thirty grid points fall on a macro, its halo or the monitor's keep-out,
and the groups of those points moved up to 17.91 um, into the channels
beside the west and east macro pairs. Seventeen groups moved a little
further to reach sites that no other group reaches, the largest 4.57 um
from a free grid point (``c04r5``). ``make check-spares`` on the final
DEF::

    PASS each group's middle within 20 um of its grid point: largest shift 17.910 um at c01r2 (covered), 30 grid points covered, largest shift from a clear one 4.572 um at c04r5
    PASS each spare flop's neighbours in its chain are on clk: chain 1 12, chain 3 12, chain 4 12, chain 5 12, chain 7 24
    PASS the ID revision field 0x02 comes from 8 tie cells, each loaded in u_ahb: tie-high u_ahb.g_revision[1].u_tie.g_value.u_cell, the others tie-low
    PASS every site within 30 um of a group's middle: worst 29.916 um at the site (98.631, 159.705), nearest to c03r5, 2790336 sites apart from macros, keep-outs and taps
    SPARES PASS: 22 of 22 checks pass, 864 spare cells in 72 groups

The first placement of the groups, at the free window nearest each grid
point, left a site at (97.4, 133.2), beside the third north-west macro,
31.3 um from every group (trial on the RTL of release 1.1). The stage
therefore moves a group whose grid cell holds sites that no other group
reaches toward those sites, as little as the reach allows, which gave
29.92 um.

Figures
-------

.. list-table:: Release 1.2 against release 2.0 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Setup at SS (ps)
     - +72.9 (``post_valid`` to ``u_post.skid[14]``)
     - +62.0 (``wr_ready`` to ``u_placement.wr_data[21]``)
   * - Hold at FF (ps)
     - +7.6 (scan link ``u_untagged.descriptor_address[7]`` to ``[43]``)
     - +8.0 (scan link ``u_align.write_pointer[2]`` to ``[3]``)
   * - Hold delay cells (``make hold-cells``)
     - 3,932
     - 4,378 (2,608 on input ports, 1,201 on scan links, 534 between
       registers)
   * - ``clk`` insertion at SS, mean and spread over the registers (own
       check)
     - 261.8 ps, 26.3 ps over 14,950
     - 279.4 ps, 58.3 ps over 15,022
   * - Clock slew at TT (ps)
     - 31.3
     - 42.5
   * - Port-register skew at SS, TT and FF (ps)
     - 11.7, 12.4, 12.9
     - 27.3, 28.5, 29.5
   * - Static drop, VDD and VSS
     - 1.41% (9.85 mV), 1.54% (10.8 mV)
     - 1.69% (11.8 mV, at the ``clk`` leaf buffer ``clkbuf_6_8__f_clk``),
       1.54% (10.8 mV)
   * - Drop at the monitor's pins, VDD and VSS (own check)
     - 1.33 mV, 1.49 mV
     - 1.33 mV, 1.49 mV
   * - Power on the workload, TT
     - 172.3 mW
     - 172.5 mW
   * - Utilization at the floorplan and routed
     - 47.4% (release 1.1's floorplan), 50.4%
     - 47.5% (47.7% with the spare cells), 50.6%
   * - Cells
     - 49,595 after synthesis of the patched RTL, and 118 added by the
       ECO stage; 66,893 in the final layout
     - 50,329 after synthesis (50,308 by the sign-off command's count);
       67,804 standard cells in the final layout
   * - Spare cells and groups
     - none
     - 864 in 72 groups, 117.6 um2
   * - Liberty models, worst error against flat timing at SS, TT and FF
       (8,310 arcs each)
     - 0.89, 0.64, 0.51 ps
     - 1.10, 0.95, 0.59 ps
   * - Run time of ``make signoff`` and ``make handoff``, from an empty
       ``build/``
     - 2 h 29 min for both levels (release run)
     - 1 h 22 min (recording run), 1 h 25 min (release run)

Setup lost 10.9 ps, on a new worst path from the input ``wr_ready``
into the placement unit's write data registers, which passes no spare
cell. The clock tree moved more.
The spare flops add 72 ``clk`` sinks at the far ends of the die, among
them the north-east corner and the macro channels, where no register sat
before, and the tree grows to reach them. At the layout tool's own
estimate after the clock stage (``cts_clocks.rpt``, slow corner), the
recording run has a mean ``clk`` insertion of 323.3 ps and a spread of
60.2 ps with 1,630 hold buffers, and a trial of the same code with the
spare flops taken out of the groups (and nothing else changed) has
294.4 ps, 49.4 ps and 1,394 hold buffers. So the spare flops cost about
29 ps of insertion, 11 ps of spread and 236 hold buffers, and the rest of
the growth against release 1.2 comes with the new placement. The larger
spread raised the port-register skew and the hold cells, and the
busiest leaf buffer holds the worst VDD drop. Every figure stays inside
its limit.

Not run
-------

- No top was routed against the release 2.0 abstract.
  ``check-abstract-release`` shows its outline and pins equal, row for
  row, to the committed table of release 1.1's abstract.
- No metal-only change was made on the release 2.0 database, so the use
  of the spares is shown by the checks of their ties, clocks and chains,
  not by a fix.
- The spare cells' do-not-touch flag is set in the layout database, which
  the DEF does not carry, so no check reads it. ``check-spares`` reads
  their FIXED status and their nets instead.
- The clock stage balances the spare flops with the registers, as the
  plan asks. Hanging them on the nearest leaf after the tree is built,
  as the SRAM clock pins are, was not tried.
- The hand-off SPEF was not compared with the sign-off command's
  extraction, and no path-class table (``make timing-classes``) was taken
  of this layout.
