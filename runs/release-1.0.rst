Release 1.0
===========

Release 1.0 is the layout of commit ``8ec8870``. Its design inputs equal
those of ``fef1c84``, which fences the placement unit's clock-tree
buffers at their loads, and ``8ec8870`` adds only the recorded figures.
It was made in three runs, each in a fresh clone with ``build/`` empty
at the start.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - Recording
     - ``fef1c84``
     - ``make final``, then ``signoff run signoff/shinyanga_ddp.toml -j 8
       --record``; ``make own-checks``, ``make readme-image``, ``make
       image-final`` and ``make hold-cells`` on the same layout
     - 19:15 to 20:38
   * - Release
     - ``8ec8870``
     - ``make signoff SIGNOFF_RELEASE=1``, then ``make handoff``
     - 20:38 to 22:23
   * - Recording again
     - ``8ec8870``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 22:24 to 00:01

The sign-off command refuses ``--record`` and ``--release`` in one run,
and its release bars compare the run's figures with the record, so the
first record came before the release run, from ``make final`` and the
command itself. The third run repeated the record as ``make signoff
SIGNOFF_RECORD=1`` from the release commit and wrote the same figures,
so ``runs/signoff.csv`` did not change. All three clones built the layout
from synthesis, and their final DEF files and netlists are identical
(same MD5 sums).

Verdicts
--------

Recording run::

    PASS  clocks       16 of 16 items passed, 4192 s
    figures: ... synth_cells=50260 die_area_um2=63251 power_mw=171.69 setup_slack_ns=0.034212 hold_slack_ns=0.006851
    SIGNOFF PASS shinyanga_ddp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run::

    PASS  clocks       16 of 16 items passed, 3861 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=50260 die_area_um2=63251 power_mw=171.69 setup_slack_ns=0.034212 hold_slack_ns=0.006851
    SIGNOFF PASS shinyanga_ddp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Recording again::

    SIGNOFF PASS shinyanga_ddp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed in all three runs. The release bars counted the main
testbench alone: 28 of 30 and 19 of 20 mutants killed, 100% line and
branch coverage.

The clock slew at TT, open in run release-04 at 64.9 ps, is 26.3 ps at
``u_placement.queued_length[107]``. The 231 tree buffers that drive only
cells of the placement unit now stand inside its fence at the centre of
their loads, where the legalizer had put them on the fence's edges.

Own checks
----------

From the release run, as in both recording runs::

    PASS  check-scan (7 s)
    PASS  check-reset-x (3 s)
    PASS  check-layout (24 s)
    PASS  check-clock-tree (492 s)
    PASS  check-feedthrough (4 s)
    PASS  check-keepout (57 s)
    6 passed, 0 failed

The monitor lies 6.1 um from the cell centroid of ``u_placement``, with
1.33 mV (VDD) and 1.49 mV (VSS) of static drop at its pins, and the SLVT
share is 6.5% (4,305 of 66,323 cells).

Hand-off checks
---------------

From the release run, on the views that ``make handoff`` wrote there (the
five sessions took 130 s), and with the same result in the third run::

    PASS  check-abstract (3 s)
    FAIL  check-liberty (936 s): FAIL cpl_ready setup fall: model 263.93, flat 256.92, difference +7.01 ps, through u_completion.port_record[8]$_DFFE_PP_/D
    PASS  check-handoff-equivalence (28 s)
    2 passed, 1 failed

The Liberty check failed on 9 arcs at SS and 2 at FF, each pessimistic:
five setup arcs of ``wr_ready``, ``post_valid`` and ``cpl_ready`` by 6.4
to 8.9 ps, and the clock-to-output arcs of ``scan_out[0]``, late by up to
104.6 ps and early by up to 8.7 ps. The model writer times those arcs
with the other outputs at an end of their load tables, and each path
meets an output port's own net inside the block. OpenSTA's flat timing
with those loads, run by hand on the identical layout of build trial-cfb,
agrees with every arc within 1.75 ps at SS and 0.90 ps at FF. The
integration notes give the table (*Shinyanga-DDP integration notes*,
Output loads in the models). ``make signoff`` therefore ended with exit
status 2 although the sign-off command passed.

Figures
-------

.. list-table:: Release-04 against release 1.0 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - release-04
     - release 1.0
   * - Verdict
     - SIGNOFF FAIL, 27 passed, clock slew at TT
     - SIGNOFF PASS, 28 passed
   * - Setup at SS, hold at FF (ps)
     - +19.5, +7.1
     - +34.2 (``post_valid`` to ``u_post.skid[34]``), +6.9
   * - Clock slew at TT (ps, limit 60)
     - 64.9
     - 26.3
   * - Port-register skew of ``clk`` at SS, TT, FF (ps, limit 50)
     - 21.5 at SS
     - 20.1, 21.2, 23.0
   * - ``clk`` insertion mean, spread at SS (ps, own check)
     - 251, 59
     - 252, 51
   * - Static drop VDD, VSS
     - 1.80%, 2.05% (14.3 mV)
     - 1.41% (9.9 mV), 1.54% (10.8 mV)
   * - Drop at the monitor's pins, VDD and VSS (mV, own check)
     - 1.31, 1.46
     - 1.33, 1.49
   * - Monitor to ``u_placement`` centroid (um, own check)
     - 6.1
     - 6.1
   * - Cells after synthesis, placed cells
     - 50,260, 66,673
     - 50,260, 66,323
   * - SLVT share (own check)
     - 6.5%
     - 6.5%
   * - Hold delay cells (``make hold-cells``)
     - 5,554
     - 5,194
   * - Feedthrough setup at SS, in, between, out (ps)
     - 178.3, 178.5, 261.9
     - 180.3, 149.6, 260.3
   * - Feedthrough hold at FF, in, between, out (ps)
     - 17.4, 177.0, 47.6
     - 16.6, 171.5, 48.7
   * - Power on the workload (mW)
     - 171.8
     - 171.7
   * - Mutants by the main testbench alone, coverage
     - 28 of 30, 19 of 20; 100%
     - 28 of 30, 19 of 20; 100%

The feedthrough slacks come from OpenSTA on the sign-off command's
database and parasitics of the recording run, worst path of each
segment. The hold cells fall by 360: global route added 1,904 against
2,456, and the repair on the extracted routes 287 against 91.

Worst paths
-----------

Setup at SS runs from ``post_valid`` into the receive-post skid buffer,
as in release-04, now at +34.2 ps. The worst hold path at FF is a scan
link inside the decision queue, ``u_placement.queue_entry[0][2]`` to
``u_placement.queue_entry[1][18]``, at +6.9 ps, held to the change
stage's 5 ps hold margin. The worst output hold is 36.0 ps at FF
(``wr_addr[59]``), and the worst output setup 194.3 ps at SS
(``wr_data[252]``).

Not run
-------

The TT Liberty model and the netlist for LVS are written and not checked.
No top that places the abstract was routed on this layout. The flat
timing of the SPEF files is not compared with the sign-off command's own
extraction.
