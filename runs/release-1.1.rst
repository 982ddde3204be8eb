Release 1.1
===========

Release 1.1 is the layout of commit ``592c605``. It keeps the RTL of
release 1.0 (frozen at ``46b4f64``) and changes the flow alone: every
signal port gets a buffer of its own at its pin before global placement,
so that each port net carries exactly one cell (*Shinyanga-DDP floorplan
and clocking*, Port buffers). ``873736f`` holds the flow and the checks,
and ``592c605`` adds only the recorded figures. Both runs started in a
fresh clone with ``build/`` empty and built the layout from synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone of
     - Commands
     - Time
   * - Recording
     - ``873736f``
     - ``make signoff SIGNOFF_RECORD=1``, then ``make handoff``
     - 02:42 to 04:08
   * - Release
     - ``592c605``
     - ``make signoff SIGNOFF_RELEASE=1``, then ``make handoff``
     - 03:59 to 05:29

The release run started once the record was written, while the
recording run's hand-off checks were still running, and its flow reached
the sign-off command after they had ended. Both ``make signoff`` runs
ended with exit status 0. The final DEF of
both clones and of build t13, the last trial, is the same file (MD5
``55e6e474...``).

Why the ports were buffered
---------------------------

In release 1.0, 769 of the 1,070 output nets also fed logic inside the
block, so the load that you put on an output reached internal paths, and
the Liberty models, which count the other outputs at the ends of their
load tables, failed ``make check-liberty`` on 9 arcs at SS, 4 at TT and 2
at FF (*Shinyanga-DDP integration notes*, Output loads in the models).
Put in on the routed layout, the buffers found no room. The global
placement stage now inserts them before any logic is placed, holds them
at their pins while the logic is spread, then legalizes and fixes them.
The change stage keeps only the hold repair on the extracted routes.

Two trial builds led to the release flow (``runs/runs.csv``). In build
t11 the ``ft_in`` buffers stood outside the west station's fence, the
legalizer pushed them to its inner edge, and the router left three
shorts there. Build t13 puts the ``ft_in`` and ``ft_out`` buffers in the
stations' fences, which reach the pins' edges, and leaves the 21 unread
AHB inputs without a buffer. It routed clean, and its layout is the
release's.

Verdicts
--------

Recording run::

    PASS  clocks       16 of 16 items passed, 3462 s
    figures: ... synth_cells=50260 die_area_um2=63251 power_mw=172.24 setup_slack_ns=0.073266 hold_slack_ns=0.007623
    SIGNOFF PASS shinyanga_ddp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run::

    PASS  clocks       16 of 16 items passed, 3356 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=50260 die_area_um2=63251 power_mw=172.24 setup_slack_ns=0.073266 hold_slack_ns=0.007623
    SIGNOFF PASS shinyanga_ddp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed in both runs. The release bars counted the main
testbench alone: 28 of 30 and 19 of 20 mutants killed, 100% line and
branch coverage. The record check found every figure within 2% of the
record.

Own checks
----------

From the release run, as in the recording run::

    PASS  check-scan (7 s)
    PASS  check-reset-x (3 s)
    PASS  check-layout (26 s)
    PASS  check-clock-tree (379 s)
    PASS  check-feedthrough (4 s)
    PASS  check-ports (7 s)
    PASS  check-keepout (40 s)
    7 passed, 0 failed

``check-ports`` is new in this release. It found 1,045 input and 1,070
output ports each with one kit buffer alone on its net, and left out the
three clock ports and the 21 unread inputs that the flow settings name.

Hand-off checks
---------------

From the release run, as in the recording run::

    PASS  check-abstract (3 s)
    PASS  check-liberty (885 s)
    PASS  check-handoff-equivalence (32 s)
    PASS  check-lvs-netlist (40 s)
    4 passed, 0 failed

``check-liberty`` now covers TT, on the SS SPEF, since the kit's
extraction rules hold one model. Each corner compared 8,310 arcs, and
none lay over 0.86 ps from flat timing. ``check-lvs-netlist`` is new: the
netlist for LVS equals the hand-off netlist plus the final DEF's 157,296
physical-only cells pin by pin, with every supply pin on its rail, and
matches the sign-off command's own netlist with supply pins.

Figures
-------

.. list-table:: Release 1.0 against release 1.1 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Components in the placed DEF (cells, taps, macros)
     - 67,513
     - 69,938
   * - Port buffers
     - 696, put in by the change stage
     - 2,115 (2,073 put in by global placement, 42 single buffers from
       synthesis kept)
   * - Hold delay cells (``make hold-cells``)
     - 5,194
     - 3,932
   * - Setup at SS, worst internal path (ps)
     - +94.4 (``u_region_bank0`` read to ``u_tagged.below_base``)
     - +78.8 (``u_placement.decision_count[3]`` to
       ``mismatch_count[3]``)
   * - Setup at SS, worst port path (ps)
     - +33.2 (``post_valid`` to ``u_post.skid[34]``)
     - +73.1 (``post_valid`` to ``u_post.skid[14]``)
   * - Setup at SS, sign-off (ps)
     - +34.2
     - +73.3
   * - Hold at FF, worst internal path (ps)
     - +6.9 (scan link ``u_placement.queue_entry[0][2]`` to ``[1][18]``)
     - +7.6 (scan link ``u_untagged.descriptor_address[7]`` to ``[43]``)
   * - Hold at FF, worst port path (ps)
     - +11.5 (``scan_in[0]``)
     - +15.8 (``ft_in[225]``)
   * - Hold at FF, sign-off (ps)
     - +6.9
     - +7.6
   * - Worst output path, setup at SS and hold at FF (ps)
     - +195.3 (``wr_data[252]``), +36.1 (``wr_addr[59]``)
     - +176.1 (``scan_out[0]``), +50.5 (``wr_addr[58]``)
   * - Feedthrough setup at SS, in, between, out (ps)
     - 179.3, 149.6, 261.3
     - 155.3, 152.7, 279.0
   * - Feedthrough hold at FF, in, between, out (ps)
     - 16.5, 171.5, 48.8
     - 15.8, 180.0, 56.2
   * - Clock slew at TT (ps, limit 60)
     - 26.3
     - 31.3
   * - Port-register skew of ``clk`` at SS, TT, FF (ps, limit 50)
     - 20.1, 21.2, 23.0
     - 11.7, 12.4, 12.9
   * - ``clk`` insertion mean, spread at SS (ps, own check)
     - 252.3, 50.7
     - 261.8, 26.3
   * - Static drop VDD, VSS
     - 1.41% (9.9 mV), 1.54% (10.8 mV)
     - 1.41% (9.85 mV), 1.54% (10.8 mV)
   * - Drop at the monitor's pins, VDD and VSS (mV, own check)
     - 1.33, 1.49
     - 1.33, 1.49
   * - Monitor to ``u_placement`` centroid (um, own check)
     - 6.1
     - 6.2
   * - SLVT share (own check)
     - 6.5% (4,305 of 66,323)
     - 6.5% (4,349 of 66,754)
   * - Utilization, routed
     - 50.4%
     - 50.4%
   * - Power on the workload (mW)
     - 171.7
     - 172.2

The worst path of each class comes from ``make timing-classes`` on the
final netlist and the sign-off command's parasitics of each release's
recording run, in mode ``func``. It reads the netlist in OpenSTA, where
the 20 macro clock pins enter the mean clock arrival that the port
budgets count from, so the port paths at SS lie 1.0 ps from the sign-off
command's figures (release 1.0's worst setup, +33.2 ps here against
+34.2 ps at sign-off). Hold at FF and the internal paths agree within
0.1 ps.

The hold delay cells by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - Input ports, receive
     - 1,105
     - 683
   * - Input ports, receive-post
     - 869
     - 426
   * - Input ports, placement and completion
     - 27
     - 0
   * - Input ports, feedthrough
     - 1,280
     - 1,668
   * - Input ports, test
     - 15
     - 23
   * - SRAM, page list, address
     - 30
     - 0
   * - Scan links
     - 902
     - 866
   * - Register to register, other pins
     - 776
     - 266
   * - Output ports, placement
     - 190
     - 0
   * - Total
     - 5,194
     - 3,932

The port buffer and its wire now delay every input, so the receive and
receive-post inputs need 865 fewer hold cells. The ``ft_in`` buffers
stand at the pins inside the west station's fence, a short way from
their flops, and those inputs need 388 more. No output port and no SRAM
input needs a hold cell any longer.

The Liberty check, against release 1.0, on the arcs that failed there
(model less flat timing at 5 fF; the worst path of an arc can pass
another register in each release):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Release 1.0
     - Release 1.1
   * - SS
     - ``cpl_ready``, setup, falling, rising
     - +7.01, within 5
     - -0.15, -0.18
   * - SS
     - ``post_valid``, setup, falling, rising
     - +7.88, +8.94
     - -0.09, -0.06
   * - SS
     - ``wr_ready``, setup, falling, rising
     - +6.39, +6.40
     - -0.05, +0.03
   * - SS
     - ``scan_out[0]``, late, falling, rising
     - +94.11, +104.64
     - +0.80, +0.86
   * - SS
     - ``scan_out[0]``, early, falling, rising
     - -7.71, -8.74
     - -0.21, -0.03
   * - TT
     - ``scan_out[0]``, late, falling, rising
     - +65.09, +65.26
     - +0.64, +0.62
   * - TT
     - ``scan_out[0]``, early, falling, rising
     - -5.77, -6.00
     - -0.08, -0.08
   * - FF
     - ``scan_out[0]``, late, falling, rising
     - +46.57, +44.27
     - +0.43, +0.43
   * - Every arc, SS, TT, FF
     - largest difference
     - 104.64, 65.26, 46.57
     - 0.86, 0.64, 0.51

Not run
-------

No top that places the abstract was routed on this layout. The flat
timing of the hand-off SPEF files is not compared with the sign-off
command's own extraction. The TT figures of ``make timing-classes`` and
its shift-mode figures were not taken for this table. The testbench's
port lists, which repeat, are left as they are.
