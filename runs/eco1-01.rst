Run eco1-01: first ECO stage and its trial sign-off
====================================================

The ECO stage of release 1.2 (``eco/eco1/eco_stage.tcl``) was run on a
copy of release 1.1's routed database from the release run, at 8
threads, then checked by the sign-off command with the groups logic,
timing, layout and decks, by the equivalence checker and by the own
checks that need no sign-off output. The stage was run several times
while it was written; each run after the first two gave the same DEF.

What the first runs found
-------------------------

- The read select gates were wired with the wrong pin pairs
  (``AO22`` is ``A1 & A2 | B1 & B2``). The equivalence checker found the
  difference at ``hrdata[0]`` in 90 s, and the fixed stage passed a random
  simulation of the new next-state logic against the RTL's rule before it
  was proved.
- The stage named each new cell and its output net alike, which Verilog
  does not allow. The sign-off command's netlist reader stopped with
  ``Cannot add cell '\u_ahb.eco1_address0_n' because a signal with the same
  name was already created``. Cells now end in ``_gate``.
- Names with a bit index (``u_ahb.eco1_borrow[5]``) became buses in the
  netlist, which the project's netlist reader refused (``check-ports``:
  107 statements not read) and which the sign-off command's power analysis
  could not match to the SPEF. The new names carry no index.
- The new flops were named without the database's escapes
  (``u_ahb.threshold[0]$_DFF_P_`` instead of
  ``u_ahb.threshold\[0\]$_DFF_P_``). The DEF then read the bracket as a
  bus bit, and the parasitics check failed on the 27 nets at the flops'
  pins: ``27 of 69992 loaded nets have no or partial parasitics``. With
  the escapes the check passed.
- With the hints of either synthesis, the equivalence checker ended
  undecided after 13 minutes (``no relation between the registers was
  found``), because each set of hints names the gates of its own
  netlist. Without hints it proved the ECO netlist equal to the patched
  RTL in one minute, and the make targets now run it so.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO stage
     - 118 cells, no hold cell needed; 202 nets routed again, 0 router
       violations; new paths +353.2 ps setup at SS and +23.2 ps hold at
       FF; whole layout +68.3 ps and +7.7 ps in the layout tool, as in
       release 1.1
   * - Sign-off command, logic, timing, layout, decks
     - ``SIGNOFF PARTIAL shinyanga_ddp_eco1 (not signed off): 22 passed;
       not applicable: antenna``, the function group and goals not run;
       setup +72.9 ps at SS, hold +7.6 ps at FF (func), clock slew 31.3 ps,
       port-register skew 12.9 ps, drop 1.54%, 172.3 mW, 0 router and DRC
       markers
   * - ``frozen``
     - 7 of 7 items; cells added 118, removed 0, resized 0, moved 0;
       nets rerouted 274; the clock tree's 12 allowed changes used
   * - Equivalence checker, ECO netlist against the patched RTL
     - EQUIVALENT, 59 s
   * - Own checks on the ECO layout
     - scan (chain 6: 2,051 flops, 65 bits compared, 0 wrong), reset X,
       feedthrough, ports and keep-out pass; the layout and clock-tree
       checks need a sign-off run's drop and parasitics and were left to
       the recording run
   * - Patched sources: lock, design, bench, coverage
     - pass; 17 runs; 100% of lines and branches
   * - Mutants of the new logic (``make eco1-mutants``)
     - 12 of 12 killed

Not run here: the sign-off command's function group on the layout
(gate-level simulation, mutants), the hand-off views of the ECO layout
and their checks, and a run from a clean checkout. The recording run of
``make signoff`` covers them.
