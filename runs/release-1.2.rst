Release 1.2
===========

Release 1.2 adds a temperature threshold to the AHB registers
(*Shinyanga-DDP interface*, AHB registers) as a functional ECO on the
routed layout of release 1.1. Release 1.1's RTL, testbench and flow
scripts are unchanged. The change is three patches in ``eco/eco1/``,
which make applies to a copy under ``build/eco1/src``, and the ECO stage
``eco/eco1/eco_stage.tcl`` (*Shinyanga-DDP floorplan and clocking*,
ECO 1). ``make signoff`` builds release 1.1 from synthesis, signs it
off, runs the ECO stage on its routed database, proves the ECO netlist
equal to the patched RTL, signs the ECO layout off as the level
``shinyanga_ddp_eco1``, runs the own checks on both layouts and checks
the ECO's hand-off views.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - First recording
     - ``590f77a``
     - ``make final``, then ``make signoff SIGNOFF_RECORD=1``, then
       ``make handoff``
     - 09:35 to 13:08 for ``make final`` and ``make signoff`` up to the
       abstract checks; the last three hand-off checks and ``make
       handoff`` 13:23 to 13:37 in the same clone (see below)
   * - Release
     - ``ff4caea``
     - ``make signoff SIGNOFF_RELEASE=1``, then ``make handoff``
     - 13:23 to 15:52 on 25 December 2026; both exited 0
   * - Second recording
     - ``e73929d``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 15:54 to 18:26 on 25 December 2026, after the release run; both
       exited 0, and the record came out unchanged

The recording run started in a fresh clone with ``build/`` empty, and
its ECO layout is the file of the last trial of run eco1-01 (MD5
``7195e67c...``). Its
``make final`` ran first, while the trial sign-off of run eco1-01 was
still in its last single-threaded check. The final DEF of release 1.1
that it built is the file of release 1.1's own runs (MD5
``55e6e474...``), so make rebuilds release 1.1's routed database
exactly.

The release run started in a fresh clone of ``ff4caea`` with
``build/`` empty and an empty HOME, and built everything again from
synthesis, reusing no stage. That commit holds the record of the
recording run (committed as ``6f24f1f``). Against ``590f77a`` it changes
only documents and records, the notes and two messages of the testbench
patch (its checks are the same), and the scripts that draw the layout
pictures and list the clock paths, none of which ``make signoff`` runs.
Both final DEFs of the release run are the recording run's files: MD5
``55e6e474...`` for release 1.1 and ``7195e67c...`` for the ECO layout.

The first recording run's session ended before its ``make signoff``
could exit, and that run came from ``590f77a`` rather than the final
commit. So once the release run had passed, ``make signoff
SIGNOFF_RECORD=1`` and ``make handoff`` ran once more in a fresh clone
of ``e73929d``, whose code equals the release commit's (it adds only
records and documents), with ``build/`` empty and an empty HOME,
reusing no stage. Both exited 0, and the record they wrote equals the
committed ``runs/signoff.csv`` byte for byte (``git status`` in that
clone was clean afterwards), so the release run was judged against the
record of a complete run of the final code. Its final DEFs are again
``55e6e474...`` and ``7195e67c...``.

Verdicts
--------

Release run, release 1.1 and then the ECO layout, with the release bars
(``make signoff SIGNOFF_RELEASE=1`` exited 0, and ``make handoff`` then
exited 0 with the views up to date)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS shinyanga_ddp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    7 passed, 0 failed                      (own checks, release 1.1's layout)
    EQUIVALENCE PASS                        (ECO netlist against the patched RTL)
    PASS  release_1.1: not equivalent to the patched RTL, as it must be
    PASS  frozen       7 of 7 items passed, 396 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS shinyanga_ddp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    7 passed, 0 failed                      (own checks, ECO layout)
    PASS  check-abstract (2 s)
    PASS  check-abstract-release (1 s)
    PASS  check-liberty (569 s)
    PASS  check-handoff-equivalence (44 s)
    PASS  check-lvs-netlist (22 s)
    5 passed, 0 failed

The ``record`` check compared each level's figures with the record
(22 of 22 at each). The release run's ``[frozen]`` figures are those of
the recording run below (118, 0, 0, 0, 274), its Liberty models lie
within 0.89, 0.64 and 0.51 ps of flat timing at SS, TT and FF over 8,310
arcs each, and its figures line for ``shinyanga_ddp_eco1`` gives setup
+72.9 ps, hold +7.6 ps and 172.26 mW, as recorded.


Second recording run, from ``e73929d`` (``make signoff
SIGNOFF_RECORD=1`` exited 0, then ``make handoff`` exited 0)::

    SIGNOFF PASS shinyanga_ddp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed                      (own checks, release 1.1's layout)
    EQUIVALENCE PASS                        (ECO netlist against the patched RTL)
    PASS  release_1.1: not equivalent to the patched RTL, as it must be
    PASS  frozen       7 of 7 items passed, 403 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS shinyanga_ddp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    7 passed, 0 failed                      (own checks, ECO layout)
    PASS  check-liberty (473 s)
    PASS  check-handoff-equivalence (38 s)
    PASS  check-lvs-netlist (21 s)
    5 passed, 0 failed                      (hand-off checks, ECO views)

Its Liberty models lie within 0.89, 0.64 and 0.51 ps of flat timing at
SS, TT and FF, as in the other two runs.

First recording run, release 1.1 and then the ECO layout::

    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS shinyanga_ddp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 474 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=49595 die_area_um2=63251 power_mw=172.26 setup_slack_ns=0.072913 hold_slack_ns=0.007623
    SIGNOFF PASS shinyanga_ddp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed at both levels, among them at ``shinyanga_ddp_eco1``
``equiv`` against the synthesis of the patched RTL, ``gatesim`` (24
runs), ``mutants``, ``frozen`` and ``goals``. Between them, ``make
signoff`` proved the ECO netlist equal to the patched RTL with the
equivalence checker (``EQUIVALENCE PASS``), and release 1.1's netlist
failed that proof, as it must (``not equivalent to the patched RTL, as it
must be``). The record holds both levels' figures in ``runs/signoff.csv``.

The [frozen] figures of ``shinyanga_ddp_eco1`` against release 1.1's
final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Recording run
   * - ``cells_added``
     - at most 200
     - 118
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     -
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 300
     - 274

The stage adds 118 cells: 12 scan flops, 36 load, reset and inverter
cells for them, 13 for the next ``SENSOR`` value, 18 for the comparison,
20 that decode the served word again, and 19 at the ``hrdata`` D pins.
No hold cell was needed: the new paths had +23.2 ps of hold at FF in the
layout tool. The router was given 202 nets (the new ones and the tapped
ones), and moved 72 neighbours of them to clear its own first-pass
violations, which makes the 274 that the sign-off command counts.

Own checks and hand-off checks
------------------------------

Own checks of release 1.1's layout in the recording run: 7 passed, 0
failed, as in release 1.1's runs. On the ECO layout, ``check-scan``
shifted all eight chains with chain 6 at 2,051 flops, and
``check-reset-x`` (on the patched RTL and the ECO netlist) and
``check-layout`` passed. The clock-tree, feedthrough, port and keep-out checks passed too (7
passed, 0 failed). Of the hand-off checks on the ECO's views,
``check-abstract`` and ``check-abstract-release`` passed: the ECO
abstract has exactly the outline and pins of release 1.1's.

The session that ran ``make signoff`` ended while its last three
hand-off checks ran, which stopped them, so that ``make signoff`` has no
exit status. In the same clone, with the same ``build/`` and an empty
HOME, ``make check-handoff CHECK_DIR=build/checks/shinyanga_ddp_eco1``
then ran every hand-off check on the views that ``make signoff`` had
written, and ``make handoff`` found them up to date; both exited 0::

    PASS  check-abstract (3 s)
    PASS  check-abstract-release (1 s)
    PASS  check-liberty (748 s)
    PASS  check-handoff-equivalence (58 s)
    PASS  check-lvs-netlist (34 s)
    5 passed, 0 failed

``check-liberty`` compared 8,310 arcs at each of SS, TT and FF, none
outside 5.0 ps and none without a counterpart. The hand-off netlist is
equal to the ECO's patched RTL (``EQUIVALENCE PASS``), and the netlist
for LVS matches the final DEF in nets (278,837 pins on 70,014 nets) and
supply pins, and the sign-off netlist in its 66,893 instances.
So every step of ``make signoff`` passed in the recording run, but that
run has no single exit status of ``make signoff``; the release run's
stands for the whole command.

Figures
-------

.. list-table:: Release 1.1 against release 1.2 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, sign-off (ps)
     - +73.3 (``post_valid`` to ``u_post.skid[14]``)
     - +72.9 (the same path)
   * - Setup at SS, worst internal path, ``clk`` (ps)
     - +78.8 (``u_placement.decision_count[3]`` to ``mismatch_count[3]``)
     - +78.8 (the same path)
   * - Setup at SS, worst path between ``hclk`` registers (ps)
     - +1,120.5 (``u_ahb.launch_data[81]`` to ``scan_lockup_6_1``)
     - +1,023.6 (``u_rst_sync_ahb.synced`` to ``u_ahb.hrdata[2]``)
   * - Setup at SS, worst path into ``hclk`` registers (ps)
     - +472.9 (``u_rst_sync_core.synced`` to
       ``u_ahb.u_sync_core_reset.capture``)
     - +474.9 (the same path)
   * - ``hrdata`` outputs, setup at SS and hold at FF (ps)
     - +830.7 (``hrdata[30]``) and +112.1 (``hrdata[24]``)
     - +827.5 (``hrdata[30]``) and +112.9 (``hrdata[9]``)
   * - Hold at FF, sign-off (ps)
     - +7.6 (scan link ``u_untagged.descriptor_address[7]`` to ``[43]``)
     - +7.6 (the same path)
   * - Hold delay cells (``make hold-cells``)
     - 3,932
     - 3,932 (none added)
   * - Clock skew, ``clk`` registers at SS (ps)
     - 26.3
     - 26.3
   * - Port-register skew at SS, TT and FF (ps)
     - 11.7, 12.4, 12.9
     - 11.7, 12.4, 12.9
   * - Clock slew at TT (ps)
     - 31.3
     - 31.3
   * - Static drop, VDD and VSS
     - 1.41% (9.85 mV), 1.54% (10.8 mV)
     - 1.41% (9.85 mV), 1.54% (10.8 mV)
   * - Drop at the monitor's pins, VDD and VSS (own check)
     - 1.33 mV, 1.49 mV
     - 1.33 mV, 1.49 mV
   * - Power on the workload, TT
     - 172.2 mW
     - 172.3 mW
   * - Liberty models, worst error against flat timing at SS, TT and FF
     - 0.86, 0.64, 0.51 ps (8,310 arcs each)
     - 0.89 (``hrdata[30]``), 0.64, 0.51 ps (8,310 arcs each)

The ``clk``, ``hclk`` and ``hrdata`` path figures come from
``scripts/clock_paths.tcl`` in OpenSTA on each layout's final netlist and
the sign-off command's SPEF of the corner, with the functional
constraints (5% OCV included):

.. code-block:: sh

   PATHS_CORNER=SS PATHS_NETLIST=build/flow/shinyanga_ddp_eco1/final/shinyanga_ddp.v \
   PATHS_SPEF=build/signoff/shinyanga_ddp_eco1/parasitics/SS.spef FLOW_HOME=$FLOW_HOME \
   sta -no_splash -threads 2 -exit scripts/clock_paths.tcl

The worst path between ``hclk`` registers is now one into ``hrdata[2]``,
whose D pin takes the new comparison. It keeps over a nanosecond of its
2.5 ns period.

.. figure:: ../doc/eco1_cells.png

   The 118 cells of ECO 1 (green) among release 1.1's cells.

Not run
-------

- ``make eco1-mutants`` is not part of ``make signoff``, which leaves it
  out for its 80 minutes. It ran on its own in a working copy of
  ``be50b51``, whose patches equal the release commit's, from 13:44 to
  15:00 and exited 0: ``12 mutants: 12 killed, 0 survived``. The first run to
  fail each was ``+test=threshold`` for nine, and ``+test=ahb`` for the
  writable-bits, ID and CONTROL read-back mutants (m06, m08, m09).
- No top was routed against the ECO abstract. ``check-abstract-release``
  stands in for that: the abstract's outline and pins equal release
  1.1's.
- The hand-off SPEF was not compared with the sign-off command's
  extraction, and no path-class table (``make timing-classes``) was taken
  of the ECO layout.
