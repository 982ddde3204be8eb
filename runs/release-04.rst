Run release-04: the clean recording run
=======================================

Run release-04 is ``make signoff SIGNOFF_RECORD=1`` in a fresh clone of
commit ``8f43d28``, with ``build/`` empty at the start. It carries the
changes of *Stations without logic, and the hold cells*: stations that
carry the bus inverted, inverters on the feedthrough made buffers, each
clock gate's flops in one scan stretch, setup repair with a margin, slew
repair on the test controls, leaf clusters of at most 30 um and the
register file rails 0.1 um from the pins.

The clone first ran ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``.
Make built the layout from synthesis to the GDS (16:37 to 16:51), and the
sign-off command then stopped with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_RECORD=1`` followed in the same clone, on that
layout, from 16:54 to 18:05. It rebuilt nothing. ``make handoff`` ran on
the layout with the rule of ``8f43d28``; the hand-off checks were added
later (``eecce36``) and have not run on it.

Verdict
-------

::

    FAIL  clocks       fail slew/func/TT: 64.94 ps (at most 60), u_placement.queued_page[576]$_DFF_P_/CLK; 18 of 15368 pins over
    figures: synth_cells=50260 die_area_um2=63251 power_mw=171.77 setup_slack_ns=0.019453 hold_slack_ns=0.007068
    SIGNOFF FAIL shinyanga_ddp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the outline goal (63,250.6 um2 against 63,251)
among them. The clock slew miss stands in ``signoff/pending``. The 18
pins lie behind the decision-queue clock gates. Their leaf clusters are
now compact (the worst, 23 flops within 16 x 9 um), but the tree's
buffers are legalized outside the placement unit's fence, so that leaf's
buffer sits at the fence's top edge, 40 um from its flops. The bound on
the cluster span (30 um) took the count from 28 pins in build cand1 to
18 and did not close it. Next, each tree buffer whose sinks all lie in
the fence is to join the fence's group before legalization, as the
repair buffers already do.

Own checks
----------

::

    PASS  check-scan (5 s)
    PASS  check-reset-x (2 s)
    PASS  check-layout (20 s)
    PASS  check-clock-tree (351 s)
    PASS  check-feedthrough (4 s)
    PASS  check-keepout (42 s)
    6 passed, 0 failed

Worst paths
-----------

The five worst setup paths at SS (``func``) all run from ``post_valid``
into the receive-post skid buffer, +19.5 to +20.4 ps, to
``u_post.skid[11]``, ``[27]``, ``[0]``, ``[62]`` and ``[1]``. The flow
had them at +23.5 ps on the global routes, and detailed routing took
13 ps. Next, a setup repair on the extracted routes in the change stage,
sizing only, would win that back without moving cells.

The five worst hold paths at FF::

    +7.1 ps  u_ahb.table_index[1]  -> u_ahb.table_wdata[63]
    +7.1 ps  u_untagged.descriptor_address[4] -> u_untagged.descriptor_address[60]
    +7.7 ps  u_untagged.descriptor_address[8] -> u_untagged.descriptor_address[52]
    +8.6 ps  u_placement.second_end_bytes[9]  -> u_placement.end_last[2]
    +8.9 ps  u_untagged.stage8_mo[29] -> u_tracker.context_hold[35]

These are short register paths held to the change stage's 5 ps hold
margin. The flow's own timing gave +7.1 ps too, so nothing is needed on
them.

Before and after
----------------

.. list-table:: Release-03 against release-04 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - release-03
     - release-04
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed, clock slew at TT
   * - Setup at SS, hold at FF (ps)
     - +45.8, +4.2
     - +19.5, +7.1
   * - Static drop VDD, VSS
     - 1.76%, 1.91%
     - 1.80%, 2.05% (14.3 mV)
   * - Drop at the monitor's pins, VDD and VSS (mV)
     - 1.31, 1.46
     - 1.31, 1.46
   * - Monitor to ``u_placement`` centroid (um)
     - 6.4
     - 6.1
   * - Port-register skew at SS (ps)
     - 19.8
     - 21.5
   * - ``clk`` insertion mean, spread at SS (ps, own check)
     - 255, 79
     - 251, 59
   * - Cells after synthesis, placed cells
     - 50,875, 68,824
     - 50,260, 66,673
   * - Hold delay cells (``make hold-cells``)
     - 7,209
     - 5,554
   * - Inverters on the feedthrough's paths
     - 2,978
     - 0
   * - Feedthrough setup at SS, in, between, out (ps)
     - 160.3, 202.0, 219.0
     - 178.3, 178.5, 261.9
   * - Feedthrough hold at FF, in, between, out (ps)
     - 20.6, 160.2, 48.2
     - 17.4, 177.0, 47.6
   * - SLVT share
     - 4.5%
     - 6.5%
   * - Power on the workload (mW)
     - 171.3
     - 171.8
   * - Mutants, coverage
     - 26 of 30, 17 of 20; 100%
     - 28 of 30, 19 of 20; 100%

The feedthrough slacks come from OpenSTA on sign-off's database and
parasitics of each run, worst path of each segment.

Not run
-------

No ``--release`` run was made, since an item is open. The hand-off
checks (abstract, Liberty models against flat timing, hand-off netlist
equivalence) have not run on this layout. The hold cell count rose from
4,777 in build cand1 to 5,554 here; a trial from the same placement
showed that the bound on the cluster span took setup at global route
from 50.2 to 23.5 ps and added about 740 hold cells there.
