Shinyanga-DDP integration notes
===============================

Shinyanga-DDP is integrated as one flat hard block, ``shinyanga_ddp``,
with its own clocks, resets, scan chains and supply mesh. It contains 20
SRAM macros, the sensor team's thermal monitor and the two stations of
the 544-bit transmit feedthrough. Its ports, registers and resets are
given in *Shinyanga-DDP interface*, and its floorplan, grid and clock
trees in *Shinyanga-DDP floorplan and clocking*. The README gives the
state of sign-off and the run that its figures come from.

Hand-off views
--------------

The views are written from the routed layout by ``make handoff`` (the
default target of ``make``), which builds the layout first if needed.
It writes the views of release 2.0.2 into
``build/flow/shinyanga_ddp/handoff/``. For the views of release 1.1, 1.2,
2.0 or 2.0.1, run ``make handoff`` in a clone of that release's own commit
(``592c605``, ``ff4caea``, ``19fd410`` and ``a62a526``). The make targets are those of
``tools/flow.mk`` and ``tools/handoff.mk``, which *Flow tools* (in
``tools/``) describes with the tool that runs each step. Each timing model
and each mode's constraints are written in a layout tool session of their
own, so that no view carries another corner's delays. ``make
check-handoff`` checks the views and ends with ``N passed, M failed``, and
``make check-handoff-selftest`` shows each of its checks failing on a
broken input. *Project checks*, section Hand-off checks, describes both.

The table gives the check of each view.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/``
     - Checked against
   * - GDS
     - ``shinyanga_ddp.gds``, copied from ``final/`` (``make final``)
     - The sign-off command's DRC and LVS, on the same file. The SRAM and
       monitor cells are left empty, so you must merge their own layouts.
   * - Netlist for simulation and equivalence
     - ``shinyanga_ddp.v``, without fill, decap and tap cells
     - The RTL, by ``make check-handoff-equivalence``, with ``scan_en``
       and ``test_mode`` held at 0 and ``scan_out`` taken off both sides
   * - Netlist for LVS
     - ``shinyanga_ddp_physical.v``, every cell, with the supply
       connections
     - The hand-off netlist, the final DEF and the sign-off command's own
       netlist, by ``make check-lvs-netlist`` (see Netlist for LVS)
   * - LEF abstract
     - ``shinyanga_ddp.lef``
     - ``final/shinyanga_ddp.def``, by ``make check-abstract``
   * - Liberty models, SS, TT and FF
     - ``shinyanga_ddp_SS.lib``, ``shinyanga_ddp_TT.lib``,
       ``shinyanga_ddp_FF.lib``
     - Flat timing of the final netlist with the cell views of the same
       corner and the SPEF that the model was written with, by ``make
       check-liberty`` (see Timing models)
   * - SPEF, slow and fast
     - ``shinyanga_ddp_SS.spef``, ``shinyanga_ddp_FF.spef``
     - Read by the flat timing of ``make check-liberty``, the slow file
       at SS and TT. Not compared with the sign-off command's own
       extraction.
   * - SDC, ``func`` and ``shift``
     - ``shinyanga_ddp.func.sdc``, ``shinyanga_ddp.shift.sdc``
     - Not checked; written as the timer reads ``constraints/func.sdc``
       and ``constraints/shift.sdc`` on the extracted layout
   * - Monitor abstract and timing views
     - ``thermal_monitor.lef``, ``thermal_monitor_ss.lib``, ``_tt.lib``
       and ``_ff.lib``, copied from ``views/``
     - Read by the sign-off command. They are written by hand (see
       Thermal monitor).

On the views of release 1.1 every check passed: ``make check-abstract``,
``make check-liberty`` at SS, TT and FF, ``make
check-handoff-equivalence`` and ``make check-lvs-netlist``. The views of
release 1.0 failed ``make check-liberty`` at all three corners on arcs
that the output loads made pessimistic (see Output loads in the models).
To check the views of an earlier
layout, name its RTL with ``HANDOFF_EQ_RTL``.

Release 2.0 is a new layout in release 1.1's outline, with release 1.1's
pins. ``make check-handoff`` also runs ``make check-abstract-release``,
which fails unless the SIZE, the ORIGIN and every pin, with its
direction, use and shapes, are exactly those of release 1.1's abstract.
It compares them with ``views/release-1.1_abstract_pins.tsv``, a table
that ``scripts/abstract_pins.py`` wrote from release 1.1's abstract and
that is kept in the repository, so the check needs no rebuild of
release 1.1. A top built on release 1.1 or 1.2 can therefore take the
abstract of release 2.0, 2.0.1 or 2.0.2 without a change to its floorplan or its routes
to the block. Release 1.2 was a change on the routed layout of release
1.1 and kept the same outline and pins. Its sign-off held the ports, the
pins, the outline, the placement of every cell and the clock tree to
release 1.1's final DEF, and bounded the change to 200 added cells and
300 rerouted nets.

The kit has one model in its extraction rules, and the flow takes it for
both its slow and its fast corner, so the two SPEF files describe the same
parasitics (they differ only in the last digits of a few coupling values).
The typical model is timed on the slow file.

The abstract gives each signal pin on the layer, edge and place of the
DEF, and the supply pins on M8 and M9 alone. The grid's rails and straps
also end on the die edge on M1, M2, M5 and M6, where the DEF lists them
as supply pins. The abstract leaves those ends out, and you must connect
the block's supply from the mesh above it. Every layer that the block
uses is blocked over the whole die, except for a window two routing
pitches wider than each pin on the pin's own layer. The layout tool
blocks the pins too, and OpenROAD's detailed router then finds no access
point on them. This was seen once by hand, in a top that places the block
and routes six of its pins on M4 to M7 (DRT-0073 on ``clk``). With the
windows the same top routed all six with no violation. No check repeats
that test. The obstructions on M1 to M3 and on the implant layers reach
0.023 um beyond the outline, and the supply pins 0.009 um.

Netlist for LVS
~~~~~~~~~~~~~~~

The sign-off command's LVS reads no netlist. It traces the metal and vias
of the GDS to every pin of every cell, supplies included, and holds each
pin to the net that the final DEF gives it. Your LVS compares the GDS with
``shinyanga_ddp_physical.v`` instead, so ``make check-lvs-netlist`` holds
that netlist to the same DEF and to the two other netlists of the layout.
It fails on any rule in the table, on a statement that it cannot read and
on a missing file. A physical-only cell is one whose master has no signal
pin in its LEF (taps, fill and decaps).

.. list-table::
   :header-rows: 1

   * - Rule
     - The netlist for LVS must have
   * - Ports
     - the ports of the hand-off netlist, and ``VDD`` and ``VSS`` as
       inout, each with the direction of the DEF's ``PINS``
   * - Instances
     - every instance of the hand-off netlist with the same master, and
       besides them only physical-only cells
   * - Signal pins
     - each signal pin on the net that the hand-off netlist gives it
   * - Supply pins
     - each power pin on ``VDD`` and each ground pin on ``VSS``, in every
       cell and macro
   * - Physical-only cells
     - as many of each master as the DEF's ``COMPONENTS``
   * - Components
     - every component of the DEF with its master, and no other instance
   * - Nets
     - each signal pin, bit by bit, on the net of the DEF's ``NETS``
   * - Supply nets
     - each supply pin on the net that the DEF's ``SPECIALNETS`` give it
   * - Sign-off netlist
     - the instances, masters and pins, supplies included, of the netlist
       that the sign-off command writes from the same DEF
       (``layout/final.pg.v`` in its output folder), which leaves out the
       physical-only cells

The last rule reads ``LVS_SIGNOFF_NETLIST``, by default the file of the
last sign-off run in ``build/signoff/shinyanga_ddp/``. Set it empty when
no sign-off run of the same layout is at hand, and the check leaves that
rule out with a note.

On the views of release 1.1, with the final DEF and the sign-off
command's netlist of the same layout, the check passed in 26 s in the
recording run. It passed on the views of release 1.0 as well.

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.1
     - Release 1.0
   * - Ports
     - 2,141 port bits, 2,139 signal and 2 supply
     - the same
   * - Instances
     - the 66,775 of the hand-off netlist and 157,296 physical-only cells
       of 22 masters, 224,071 in all, as in the DEF
     - 66,344 and 156,522 of 22 masters, 222,866 in all
   * - Signal pins
     - 273,878 pins as in the hand-off netlist, and 278,369 pin bits on
       the DEF's 69,896 nets
     - 273,027, and 277,518 on 69,465 nets
   * - Supply pins
     - 448,142, as the DEF's two special nets give them
     - 445,732
   * - Sign-off netlist
     - 66,775 instances and 407,428 pins equal
     - 66,344 instances and 405,715 pins equal

Timing models
-------------

The models are written from ``constraints/func.sdc`` without the port
driver, with propagated clocks and the extracted parasitics of their
corner. They contain the block's clock insertion in every arc, and in the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin, so you must time the block with propagated clocks. With ideal clocks
a timer takes the insertion off again (at SS, the late clock-to-output of
``wr_data[0]`` falls from 388.9 to 103.4 ps in OpenSTA).

The input arcs hold no driver and the output arcs no load, so the drivers
and loads of your own netlist count in their place. A timer reads the
setup and hold arcs at the transition of your signal at the block's pin,
and the clock-to-output arcs at your net's capacitance plus the pin's own
capacitance (the block's wire to the port). To time the block alone
against its port budgets, give it the constraints of *Port budgets*,
which are ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y`` on every
input and ``set_load 5.0`` on every output.

The setup and hold arcs include the block's 5% on-chip variation. The
clock-to-output arcs do not, because a timer derates a model's delays as
it does any cell's and leaves its checks alone. Apply the block's derates
(``set_timing_derate -early 0.95`` and ``-late 1.05``) to the model at
the top. Without them the late clock-to-output arcs come 5% too early and
the early ones 5% too late, both optimistic, by about 19 ps on
``wr_data[0]`` at SS.

The reset ports ``rst_n``, ``hresetn`` and ``sensor_rst_n`` have setup
arcs to their own clocks and no hold arcs. Inside the block they are
bounded by a maximum delay, since each enters a synchronizer. The
test controls have no arcs, because the models are written with
``test_mode`` and ``scan_en`` held at 0, and ``scan_in`` and ``scan_out``
carry the functional arcs of the first and last flop of each chain.

``make check-liberty`` times the final netlist flat in OpenSTA, with the
cell views and constraints of the same corner and the parasitics that the
model was written with, and holds every setup, hold and clock-to-output
arc of the SS, TT and FF models to the flat figure, port by port and for
a rising and a falling signal. The three corners run side by side, two
threads each. The SS and TT checks read the slow SPEF, because the TT
model is written on the slow extraction and no typical file exists, and
the FF check reads the fast SPEF. The kit gives each SRAM and register
file one view, at typical conditions, which every corner reads, and the
monitor has a view of its own at each corner. The tolerance is 5 ps
either way, for the following reasons.

- A model error counts one for one into your slack at the port. The
  tightest figure that you take from the models is hold, which the
  constraints close with 8 ps of uncertainty, so an error must stay well
  below 8 ps.
- The model and the flat timing read the same netlist, parasitics, cell
  views and constraints. A correct model can therefore differ only by the
  delay calculation of the two timers on the same wires, by its values
  rounded to 0.01 ps, and by the linear lookup between its load points.
  Each of these is a fraction of a picosecond on a stage, and a port's
  path has a few stages besides the clock tree. A few arcs also differ
  by the output loads that the model assumes (see Output loads in the
  models).

5 ps lies between the two. The layout tool times the inputs of a gate that
carry one signal as switching together, while OpenSTA, like the sign-off
command, times each on its own. With the tool's default the models of run
release-03 missed flat timing by up to 19.5 ps at SS, on ports whose first
register sits behind an AO32 cell, so ``make handoff`` writes the models
with inputs timed one by one.

The check gave the figures below (difference is the model less flat
timing). The release 1.1 figures come from its release run. The release
1.0 figures at SS and FF come from that release's run, and TT was checked
later on the same views. An error is optimistic where the model gives you
more slack than the block has, and pessimistic where it gives you less.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Within 1 ps
     - Largest optimistic error
     - Largest pessimistic error
     - Verdict
   * - Release 1.1, SS
     - 8,310
     - 8,310
     - 0.25 ps (``hwdata[14]``, setup rise)
     - 0.86 ps (``scan_out[0]``, late rise)
     - pass
   * - Release 1.1, TT
     - 8,310
     - 8,310
     - 0.18 ps (``rst_n``, setup fall)
     - 0.64 ps (``scan_out[0]``, late fall)
     - pass
   * - Release 1.1, FF
     - 8,310
     - 8,310
     - 0.16 ps (``hwdata[30]``, setup rise)
     - 0.51 ps (``wr_data[218]``, late rise)
     - pass
   * - Release 1.0, SS
     - 8,310
     - 8,236
     - 0.63 ps (``cpl_data[80]``, late fall)
     - 104.64 ps (``scan_out[0]``, late rise)
     - 9 arcs over 5 ps, fail
   * - Release 1.0, TT
     - 8,310
     - 8,298
     - 0.54 ps (``cpl_data[8]``, late fall)
     - 65.26 ps (``scan_out[0]``, late rise)
     - 4 arcs over 5 ps, fail
   * - Release 1.0, FF
     - 8,310
     - 8,302
     - 0.44 ps (``cpl_data[8]``, late fall)
     - 46.57 ps (``scan_out[0]``, late fall)
     - 2 arcs over 5 ps, fail

In release 1.0 every arc over the tolerance was pessimistic. They came
from the output loads that the model assumes, described below, and the
check failed on them at all three corners for that reason. At TT the four
arcs over 5 ps were those of ``scan_out[0]`` (late 65.26 ps rising and 65.09 ps falling,
early 6.00 ps rising and 5.77 ps falling). The setup arcs of
``post_valid``, ``wr_ready`` and ``cpl_ready``, which failed at SS, were
pessimistic at TT too, by at most 4.36, 3.40 and 2.17 ps, within the
tolerance. The flat timing at the model's loads was not run at TT.

Output loads in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool writes the setup arcs and the late clock-to-output arcs
of a model with every other output of the block at the largest load of
its own table, and the early clock-to-output arcs with every other output
at the smallest. The largest load is the ``max_capacitance`` written on
the output pin, which is the limit of the cell that drives it (23.04 to
184.32 fF), and the smallest is the pin's own capacitance. The ``set_load`` of the constraints does not
count in these arcs, and a Liberty arc cannot depend on the load of
another pin, so this is a property of the model and not of the hand-off
session.

An output's load reaches another port's arc only where the output's net
also feeds logic inside the block. In release 1.0, 769 of the 1,070
outputs did: 543
``ft_out`` nets feed the scan input of a register, 224 outputs feed an
AO32 hold multiplexer, ``post_ready`` feeds an AND2, and ``ft_out[336]``
feeds the buffer chain to ``scan_out[0]``. A timer keeps the worst slew
that reaches each pin, so where such a net meets an input's path at one
gate, the output's slow edge at the large load sets the slew at the
gate's output, and the stages after the gate get slower. On the path to
``scan_out[0]`` the net of ``ft_out[336]`` is itself a stage, so the load
that the model assumes there sets that stage's delay in the late and the
early arc alike.

The table gives every arc that the check failed on release 1.0, with the
gate where the output's net met the path.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Gate shared with an output
     - Output
     - Model
     - Flat, 5 fF
     - Flat, the model's loads
   * - SS
     - ``cpl_ready``, setup, falling
     - ``u_completion._4320_`` (AO32, pin B1)
     - ``cpl_data[8]``
     - 263.93 ps
     - 256.92 ps
     - 263.90 ps
   * - SS
     - ``post_valid``, setup, falling
     - ``u_post._1132_`` (AND2, pin B)
     - ``post_ready``
     - 301.54 ps
     - 293.66 ps
     - 301.55 ps
   * - SS
     - ``post_valid``, setup, rising
     - ``u_post._1132_`` (AND2, pin B)
     - ``post_ready``
     - 286.11 ps
     - 277.17 ps
     - 286.01 ps
   * - SS
     - ``wr_ready``, setup, falling
     - ``u_placement._16470_`` (AO32, pin B1)
     - ``wr_addr[22]``
     - 178.47 ps
     - 172.08 ps
     - 178.55 ps
   * - SS
     - ``wr_ready``, setup, rising
     - ``u_placement._16470_`` (AO32, pin B1)
     - ``wr_addr[22]``
     - 176.79 ps
     - 170.39 ps
     - 176.86 ps
   * - SS
     - ``scan_out[0]``, late, falling
     - ``load_slew10250`` (BUF, pin A)
     - ``ft_out[336]``
     - 652.18 ps
     - 558.07 ps
     - 651.30 ps
   * - SS
     - ``scan_out[0]``, late, rising
     - ``load_slew10250`` (BUF, pin A)
     - ``ft_out[336]``
     - 667.19 ps
     - 562.55 ps
     - 666.79 ps
   * - SS
     - ``scan_out[0]``, early, falling
     - ``load_slew10250`` (BUF, pin A)
     - ``ft_out[336]``
     - 473.84 ps
     - 481.55 ps
     - 473.85 ps
   * - SS
     - ``scan_out[0]``, early, rising
     - ``load_slew10250`` (BUF, pin A)
     - ``ft_out[336]``
     - 477.17 ps
     - 485.91 ps
     - 477.52 ps
   * - FF
     - ``scan_out[0]``, late, falling
     - ``load_slew10250`` (BUF, pin A)
     - ``ft_out[336]``
     - 406.44 ps
     - 359.87 ps
     - 406.10 ps
   * - FF
     - ``scan_out[0]``, late, rising
     - ``load_slew10250`` (BUF, pin A)
     - ``ft_out[336]``
     - 396.34 ps
     - 352.07 ps
     - 395.44 ps

The clock-to-output figures include the block's derates. Every error is
pessimistic when you load the outputs with 5 fF. The setup arcs ask for
up to 8.9 ps more setup time than the block needs, the late arcs of
``scan_out[0]`` place the output up to 104.6 ps later than it changes,
and its early arcs up to 8.7 ps earlier. With the model's loads on the
other outputs and 5 fF on the arc's own output, OpenSTA's flat timing
agrees with all 8,310 arcs of the SS model within 1.75 ps and with all
8,310 arcs of the FF model within 0.90 ps, and the check passes at both
corners. The hold arcs move by 0.20 ps at most between the smallest and
the largest output loads.

If you load ``ft_out[336]`` with more than 5 fF, the true late arrival at
``scan_out[0]`` moves towards the model, because the model counts the
largest load there. A lower ``set_max_capacitance`` in the hand-off
session would shrink the error as well, but it would also lower the
limit written on every output, and with it the load that you may put on
each output.

These figures come from the views and the final netlist of release 1.0,
at SS and FF. The flat timing at the model's loads was run by hand on the
identical layout of a trial build, and no make target repeats it.

Release 1.1 drives every output from a buffer of its own at its pin and
takes every input into one (*Shinyanga-DDP floorplan and clocking*, Port
buffers), so that no port net has another load. The load you put on an
output then reaches no path inside the block, no arc of the model
depends on it, and the check passes at all three corners while each
output keeps the limit of its buffer (BUFx4). On release 1.1 the arcs of
the table above differ from flat timing at 5 fF by 0.18 ps at most
(``cpl_ready``, ``post_valid`` and ``wr_ready`` setup) and by 0.86 ps
(``scan_out[0]``, late rise at SS). The chain that ends at ``scan_out[0]``
now ends on ``u_tx_station_east.held[525]``, whose net feeds the buffers
of ``ft_out[525]`` and of ``scan_out[0]``.

Two trials of the change stage on the routed layout of release 1.0 had
gone part of the way, which is why the buffers are placed before global
placement.

- Trial port-loads-1 moved the block's own loads of the 769 shared
  output nets behind a buffer of their own. Every setup arc then met
  flat timing at 5 fF within 0.71 ps at SS, but ``scan_out[0]`` still
  failed (up to 145.6 ps late at SS), because the net that drives
  ``ft_out[336]`` was still a stage of its path.
- Trial port-loads-2 put a buffer of its own at each of those ports. The
  routed layout had no room for them at the pins: 776 cells moved over
  as much as 96.7 um, and the router left 12,104 violations.

Thermal monitor
---------------

The monitor (``u_sensor``, cell ``thermal_monitor``) is a black box. Its
abstract and its timing views for SS, TT and FF are written here from
the sensor team's figures, which the table gives as integrated.

.. list-table::
   :header-rows: 1

   * - Item
     - As integrated
   * - Size
     - 12 x 12 um, placed in R0
   * - Keep-out
     - 2 um placement halo. No routing on M1 to M5 over the box, except
       that the M4 blockage stops 0.1 um short of the pin sides.
   * - Signal pins
     - M4, ``clk``, ``enable``, ``average[1:0]`` and ``temperature[11:0]``
       on the west side, ``voltage[11:0]`` and ``valid`` on the east side
   * - Supply pins
     - three ``VDD`` and three ``VSS`` bars on M6, reached by M7 straps
       from the mesh above
   * - Outputs
     - stable 6 ns after the rising edge of ``clk`` in the SS and TT views.
       The FF view gives 0 ns, the earliest they may change.
   * - Inputs
     - 5 ns setup and 0 ns hold to the rising edge of ``clk``
   * - Power for the drop analysis
     - 1 mW

The SS and TT views repeat one figure, so the constraints derate the
monitor's own delays by 10% each way, as they do the SRAMs'. Its clock is
``sensor_clk``. Its inputs come from ``hclk`` registers as held data with
a toggle, and its readings cross to ``hclk``, as the specification
describes in section Clocks and resets.

The monitor is placed at the middle of the placement unit's fence, below
the staging macros. It must lie within 30 um of the cell centroid of
``u_placement``, the block's hot spot, and ``make check-floorplan`` holds
every placed DEF to that rule.

The static drop at the monitor's supply pins may be at most 14 mV. It is
read by ``make check-layout`` from ``VDD.voltage.csv`` and
``VSS.voltage.csv`` in the ``ir`` folder of the sign-off run, on the
monitor's pin shapes.

Monitor hand-off note
~~~~~~~~~~~~~~~~~~~~~

These figures come from release 1.1 (commit ``592c605``, *Release
1.1*), whose layout the sign-off command passed with the release bars.

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - Place and orientation
     - lower left corner at (189.216, 19.440) um, R0
   * - Distance from the cell centroid of ``u_placement``
     - 6.2 um (centroid at (201.2, 27.1) um over 16,694 cells), limit 30 um
   * - Placement keep-out
     - a 2 um halo all round the 12 x 12 um box with no cell in it; rows
       under the halo are cut
   * - Routing keep-out
     - nothing on M1 to M5 over the box but 29 M4 stubs to the monitor's
       own pins, each 0.024 um into the box, inside the 0.1 um openings at
       the west and east pin sides (``make check-keepout``)
   * - Supply
     - M6 bars of the monitor, reached by M7 straps of a grid of its own
       and joined to the M8 and M9 mesh
   * - Static drop at its supply pins
     - 1.33 mV on VDD, 1.49 mV on VSS (limit 14 mV, 2%)

The openings are 0.1 um wide because the pins are 0.024 um squares on
the box edge and the router must end an M4 wire on each from outside the
box. The M4 obstruction over the rest of the box keeps every other wire
out, and the monitor's own LEF obstructs M1 to M5 over the whole box.

Staging register files
----------------------

The kit's abstract of ``fakeregfile_128x64`` starts its M4 supply rails
48 nm from the pin side, only 24 nm past the ends of the signal pins and
in line with 52 of its 210 pins. The rails are 96 nm wide, so the M4
spacing table of the technology LEF (``SPACINGTABLE PARALLELRUNLENGTH``,
0.072 um for a shape wider than 0.025 um at any run length, measured in
any direction) keeps every other M4 shape 0.072 um from them. The
router's M4 at a pin reaches at most 28 nm into the macro: a wire ends at
the pin's end (24 nm), and a V4 landing pad stops 0.072 um short of the
abstract's own M4 obstruction at 0.1 um. The rails must therefore start
at least 0.028 + 0.072 = 0.1 um from the pin side.

The flow reads a copy of the abstract, written at build time by
``flow/regfile_abstract.py`` into ``build/flow/shinyanga_ddp/views/``, in
which every supply rail starts 0.1 um inside the pin side and nothing
else differs. The floorplan, the GDS merge and the sign-off configuration
all read that copy. You must check that the register file that replaces
this model keeps its M4 rails, and any other M4 of its own, at least
0.1 um from its pin side, or give the flow its real abstract. In run
release-01, on the kit's abstract, 262 of the router's 465 remaining
markers and 81 of its 201 shorts lay within 1 um of a register file's pin
side, 58 of them M4 shorts against a rail. That run's sign-off reports,
with their 87 LVS shorts, were not kept, so how many of those lay at the
pins is not known.

Clocks and resets
-----------------

The three clocks are asynchronous to each other, and every crossing is
made inside the block. Their periods are given in *Shinyanga-DDP
specification*, section Clocks and resets. In ``shift`` mode all three
run at 10 ns. ``clk`` enters on the north edge over the middle of the
centre column, on M7, and ``hclk`` and ``sensor_clk`` enter on the west
edge, on M6.

``rst_n``, ``hresetn`` and ``sensor_rst_n`` are active low and may be
asserted and released at any time, with no relation to any clock. Each
enters a two-flop synchronizer of its own domain, so the constraints keep
only a bound on its wire (one period of its clock) and no hold check. You
must hold each reset for at least the minimum length given in
*Shinyanga-DDP interface*, section Resets (10 ns for ``rst_n`` and 80 ns
for the other two), and what each reset alone does is given there too.

Port budgets
------------

Each budget is the delay that your side of the port may take, inputs and
outputs alike, counted from the mean clock arrival at the block's
registers. The minimum is 0 in every case. These figures are locked in
the sign-off limits and are not relaxed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in ``func``
   * - Receive
     - ``rx_*``
     - ``clk``
     - 450 ps
   * - Receive-post
     - ``post_*``
     - ``clk``
     - 400 ps
   * - Placement
     - ``wr_*``
     - ``clk``
     - 500 ps
   * - Completion
     - ``cpl_*``
     - ``clk``
     - 400 ps
   * - Feedthrough
     - ``ft_in``, ``ft_out``
     - ``clk``
     - 500 ps
   * - AHB-Lite
     - ``h*``
     - ``hclk``
     - 1.25 ns
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period (400 ps)

In ``shift`` the scan ports keep 40% of the 10 ns period, and every other
port gets 4.0 ns on its own clock. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loading 5 fF. The clock
uncertainty is 30 ps for setup and 8 ps for hold, with 5% on-chip
variation.

Modes and test
--------------

The constraints have two modes. In ``func``, ``test_mode`` and
``scan_en`` are held at 0. In ``shift``, both are held at 1.

``scan_en`` selects the scan input of every flop, so that the eight
chains shift from ``scan_in[7:0]`` to ``scan_out[7:0]``. ``test_mode``
replaces each reset synchronizer's output by its reset port and holds the
chip enable of every SRAM low, so that the SRAMs stay idle while you
shift. Every chain starts and ends on ``clk`` flops, crosses to another
clock only behind a lockup latch, and has its order in
``scan_chains.tsv`` in the flow folder. Each flop has only an inverting
output, so every flop inverts the shifted bit. Chain 0 holds the two
transmit stations (1,088 flops).

Spare cells
-----------

The block holds 72 groups of spare cells on a grid over the whole die,
12 cells each: two inverters, a buffer, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, a scan flop and a tie-low cell (*Shinyanga-DDP floorplan
and clocking*, Spare cells). They are named ``spare_<group>_<cell>``,
are FIXED and do-not-touch, and stand in the hand-off netlists as
ordinary instances, with every gate input tied low and the gate outputs
unconnected. A register comparison against the RTL at the top finds the
72 spare flops with no counterpart, because they have no function. They
are ``clk`` registers on scan chains 1 to 7, so every pattern that you
shift through those chains passes them, and they capture 0. A later
change of the block's function is made in metal alone with these cells,
from a group within 30 um of any point of the die, and changes neither
the outline, the pins nor the abstract.

Transmit feedthrough
--------------------

``ft_in`` enters on the west edge and ``ft_out`` leaves on the east
edge, exactly two ``clk`` cycles later. The west station's 544 flops are
fenced at the west edge and the east station's at the east edge, both in
the band between the tall macros and the page-list macros, and the wires
between them are repeated in that band. Each side has the 500 ps budget
above, and the stations share scan chain 0 with nothing else.

The stations carry no logic. The scan flops have only an inverted output,
so the bus runs inverted between the two stations and comes out true,
and each bit passes only buffers (the input and output port buffers,
repeaters and hold delay cells) between ``ft_in``, its two flops and
``ft_out``.
``make check-feedthrough`` tests this bit by bit on the final netlist.

SRAM models
-----------

The SRAM views of the kit are typical only. The constraints derate the
SRAMs' own delays by 10% each way at every corner, and every figure that
rests on them is an estimate. That covers the SRAM read and write paths,
the SRAMs' early clocks and their hold, and any Liberty model that is
written from this block.
