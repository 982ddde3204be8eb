Shinyanga-DDP floorplan and clocking
====================================

The floorplan follows the payload. Receive beats enter on the north edge
over the middle of the die, pass the header aligner, are written to the
four staging macros and leave through the rotator and the placement unit
on the south edge. The table lookups run east and west from this centre
column to the 16 table macros, which stand in two wings. The 544-bit
transmit feedthrough crosses the die from west to east in a band of its
own between the tall macros and the page-list macros, and 72 groups of
spare cells stand on a grid over the whole die. The floorplan stage
(``make floorplan``) places the macros, pins and grid from queries on the
netlist inside a fixed outline, and the spare stage (``make spares``)
places the spare cells. The pipeline, the tables and the clocks are
described in *Shinyanga-DDP specification*, and the ports in
*Shinyanga-DDP interface*.

Outline
-------

The core equals the die. It is a 5:2 rectangle, wide side east-west,
which release 1.1 sized for 48% utilization by cells and macros. The
floorplan stage counts every flop at the area of its scan twin, since the
twins are swapped in before placement, and takes the macro sizes from
their LEF views. The Liberty areas of the SRAMs are smaller, so the
synthesis area report understates the macros by about 420 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 12 x ``fakeram_256x128`` (16.72 x 84.00 um)
     - 16,853.8
   * - 4 x ``fakeram_256x64`` (16.72 x 42.00 um)
     - 2,809.0
   * - 4 x ``fakeregfile_128x64`` (8.36 x 33.60 um)
     - 1,123.6
   * - Thermal monitor (12 x 12 um)
     - 144.0
   * - Cells, with scan twins, of the synthesis of releases 1.0 and 1.1
       (50,281 cells)
     - 9,070

For that synthesis the core is (9,070 + 20,786 + 144) / 0.48 = 62,500 um2.
The width is the square root of 2.5 times that area, 395.7 um, rounded up
to a multiple of 0.432 um (eight sites), and the height is the width over
2.5, rounded up to a multiple of 2.16 um (eight rows). The outline is therefore
395.712 x 159.840 um (63,251 um2), and the starting utilization is 47.4%.

Release 2.0 keeps that outline. It is set in the flow settings
(``core_width``, ``core_height``) rather than derived, so that the
macros, the pins and the abstract stay exactly where release 1.1 has
them. A derived width grows by one 0.432 um step for every
2 x 395.7 x 0.432 / 2.5 = 137 um2 of core area, which is 66 um2 of cells
at 48%. The spare cells alone add 117.6 um2, so a derived outline would
have moved the east edge with its pins and macros (finding S2-2 of
*Design review*). The floorplan stage prints the utilization in its
``Core:`` line and stops when it lies more than 1.5 points from 48%.

.. list-table::
   :header-rows: 1

   * - Release
     - Cells, with scan twins (um2)
     - Utilization at the floorplan
     - With the spare cells
   * - 1.1
     - 9,070
     - 47.4%
     -
   * - 2.0
     - 9,101
     - 47.5%
     - 47.7%

Macros
------

Every macro stands upright, in R0 or MY, so that its M4 supply pins stay
horizontal under the M5 straps. The macros of a wing go in facing pairs,
the left one in MY and the right one in R0, with their pins toward a
common channel of 15 um. A narrower channel would hold rows too short to
receive well taps (about 14 um), and the pins need the room to escape.
The backs of neighbouring pairs abut. During global placement the cell
density in each channel is capped at 30%, to keep the pins' wires clear
(run place-07 in *Routability at placement*). The cap was 40% up to
release 2.0.3. The lane hint of release 2.0.4 added logic between the
context banks, and the detailed router then left 147 shorts at the pins
of the context banks' channel in the west wing, where the global route
asked for 143% of the tracks. At 30% the same RTL routes clean.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Place
   * - West wing
     - region banks 0 to 3, context banks 0 and 1
     - three pairs flush with the south edge, x 0 to 145.32 um
   * - Page list
     - page-list banks 0 to 3
     - two pairs flush with the north edge, over the region banks
   * - East wing
     - context banks 2 and 3, descriptor banks 0 to 3
     - three pairs flush with the south edge, ending at the east edge
   * - Staging buffer
     - staging banks 0 to 3
     - two pairs in the centre column, tops flush with the band

A pair is 2 x 16.72 + 15 = 48.44 um wide, so the six pairs of the wings
take 290.64 um and, in the outline above, leave a centre column of
105.07 um. The tall macros reach y = 84.00 um and the page-list macros
start 42 um below the north edge, which leaves a band from y = 84.00 to
117.84 um across the die. The band carries the feedthrough on M4 and M6
with its repeaters (*Feedthrough repeaters*). The staging pairs are
centred in the column and then shifted by less than one M5 strap pitch
to widen the gap that the straps take (see Power grid).

The placement unit (``u_placement``) is fenced across the centre column
from the south edge to 1.08 um below the staging macros, 105.1 x 49.3 um
in the current floorplan. The fence holds the rotator, which is the
densest logic, and the monitor with its keep-out. The cells on the
``wr_*`` port nets are put in the same fence, because left outside they
were pushed into the wing channels. So are the buffers and inverters
that repair adds, at placement, scan, the clock tree and global route,
where every load they drive lies in the fence. Left outside, such buffers
were placed up to 60 um from their loads, and 34 pins of the scan enable
and repair nets missed the slew limit in run release-02a. The run record
*Placement unit fence* gives the choice of its height. The transmit stations are fenced in the
band, 20 um wide, the west station at the west edge and the east station
at the east edge.

Pins
----

Pins sit on the track grid of their layer, 0.24 um long. Where an
interface uses two layers, its bits alternate between them. On the north
and south edges, M5 pins leave the tracks within 0.1 um of an M5 strap
pair free, so that every VDD strap reaches the rail of the edge row. In
run release-02a twelve VDD straps stopped one rail short under the
receive pins, and the drop there reached 3.03%.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and stretch
     - Layers
   * - ``clk``
     - north, middle of the centre column
     - M7
   * - Receive (``rx_*``)
     - north, over the centre column, either side of ``clk``
     - M5, M7
   * - Receive-post (``post_*``)
     - north, over the east wing
     - M5, M7
   * - Placement (``wr_*``)
     - south, under the centre column
     - M5, M7
   * - Feedthrough in (``ft_in``)
     - west, in the band
     - M4 on every second track of the band (about 340 bits), the rest on M6 centred on the band
   * - Feedthrough out (``ft_out``)
     - east, as ``ft_in``
     - M4, M6
   * - Completion (``cpl_*``)
     - east, below the feedthrough
     - M6
   * - AHB-Lite, ``hclk``, ``hresetn``
     - west, above the feedthrough
     - M6
   * - ``rst_n``, ``sensor_clk``, ``sensor_rst_n``, test and scan ports
     - west, below the feedthrough
     - M6

The west and east edges carry about 675 pins each, more than M4 holds in
the band, so M4 is used only within the band and M6 carries the rest over
the edge macros (finding DR-9 of *Design review*).

Port buffers
~~~~~~~~~~~~

Every signal port has a buffer of its own (BUFx4, RVT) at its pin, so
that the port's net carries exactly one cell. An input's loads, with the
hold delay cells that its minimum input delay needs, sit behind the
buffer. An output's driver and every other load of the same signal sit
ahead of it: the AO32 hold multiplexers, the scan links from ``ft_out``,
the gate on ``post_ready`` and the scan path from ``ft_out[336]`` to
``scan_out[0]``. The timing of each port in the Liberty models then does
not depend on what the top hangs on the other ports (*Shinyanga-DDP
integration notes*, *Output loads in the models*). The clock ports
``clk``, ``hclk`` and ``sensor_clk`` have no port buffer, since their
trees start at the pins. Nor have the 21 inputs that the design leaves
unread (``haddr[31:12]`` and ``htrans[0]``), where a buffer would drive
nothing; the flow settings list them as the exceptions to the rule. The
scan outputs keep the single buffer that synthesis gives them.

The global placement stage inserts the buffers before it places any
logic. Each one stands at its pin and holds that place while the logic is
spread, so that the logic of a port is drawn toward its pin, and is then
legalized once and fixed. The buffers and the port nets are marked
dont-touch, so repair neither resizes nor removes them, nor buffers a
port net. Buffers of the ``wr_*`` ports join the placement unit's fence,
and those of ``ft_in`` and ``ft_out`` the fences of the west and east
stations, which reach the edges where those pins lie. Left outside, in
build t11, the 544 ``ft_in`` buffers were pushed out of the station's
fence to its inner edge, and the router left three shorts there.
Put in on the routed layout instead, in a trial on release 1.0, the
buffers found no room at the pins: 776 cells moved up to 96.7 um and the
router left 12,104 violations. ``make check-ports`` checks the rule on
the final netlist.

Thermal monitor
---------------

The monitor (``u_sensor``) is placed in R0 at the middle of the
placement unit's fence, centred across the column and halfway up below
the staging macros, on the row and track grids. It is then shifted by
less than one strap pitch to keep the M5 strap gap widest. It must lie
within 30 um of the cell centroid of ``u_placement``, which
``make check-floorplan`` tests on the placed DEF, and ``make
check-layout`` on the final one. In releases 1.0 and 1.1 it sits at
(189.216, 19.440) um.

A placement blockage covers the monitor and a 2 um halo around it, and
the rows under the halo are cut, so that row ends and taps stay outside.
Routing obstructions cover the 12 x 12 um box on M1 to M5. On M4 the
obstruction stops 0.1 um short of the west and east sides, where the
signal pins are, so that their wires can reach them. The monitor's
supply bars are on M6 and are reached from above (see Power grid).

Power grid
----------

The block has one supply net, ``VDD``, and one ground, ``VSS``. Signals
are routed on M2 to M7, and M8 and M9 carry only the supply mesh.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018, -, 0.54
   * - M4
     - SRAM supply pins, tied to the M5 straps above
     - -
   * - M5
     - vertical strap pairs
     - 0.12, 0.072, 5.4
   * - M5, over the staging register files
     - vertical strap pairs, 0.8 um in from the west side of the macro
     - 0.12, 0.072, 1.6
   * - M6
     - horizontal strap pairs
     - 0.288, 0.096, 5.4
   * - M7
     - vertical strap pairs, from the M6 straps to the mesh
     - 0.544, 0.512, 10.8
   * - M7, over the staging register files
     - vertical strap pairs
     - 0.288, 0.096, 2.7
   * - M7, over the monitor
     - strap pairs to its M6 bars
     - 0.544, 0.512, 3.0
   * - M8, M9
     - mesh, and the block's supply pins
     - 1.6, 2.0, 20

The M5 straps drop a via stack to the rails every 0.54 um, and one beside
an SRAM pin edge fills the M4 tracks on which those pins escape. The
floorplan stage therefore takes every macro pin edge modulo the strap
pitch and centres the strap pairs in the widest gap that remains. It
prints the clearance in its ``M5 straps`` line. In release 1.1 every
pin edge was 0.79 um clear of a strap. The M8
and M9 offsets are chosen so that one strap pair of each layer crosses
the monitor.

The M6 straps reach the mesh through the M7 straps, with the M6 to M7 via
arrays at a cut pitch of 0.34 by 0.08 um, because the kit's default arrays
break the V6 spacing rule. The first grid joined M5 to M8 in stacked vias
instead. Those stacks broke the V6 spacing and M6 width rules, took M6
tracks over the macros and fed the M6 straps only every 20 um, and the
drop reached 9.1% at the staging register files (run release-01).

The four staging register files draw 7.6 mW each in the sign-off power
analysis, more than any other macro for their size, so each has a grid
of its own. Its M5 straps cross every M4 rail of the macro 0.74 to 0.91
um clear of either side, and its M7 straps take the current up to the
mesh.

The static drop may be at most 3% of 0.7 V (21 mV) on each rail, and 2%
(14 mV) at the monitor's supply pins, because its readings are referred
to that rail. The analysis takes the macro power below, and the cells'
power from the sign-off power run.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - ``fakeram_256x128``
     - 12
     - 4
     - 48
   * - ``fakeram_256x64``
     - 4
     - 2
     - 8
   * - ``fakeregfile_128x64``
     - 4
     - 2
     - 8
   * - Thermal monitor
     - 1
     - 1
     - 1

The sign-off command adds these figures to the power that each macro's
Liberty view gives, so a macro draws 4.8 to 7.6 mW in its analysis. In
release 1.1 the worst drop was 1.41% (9.85 mV) on VDD and 1.54% (10.8 mV)
on VSS, fed over the M9 straps, and 1.33 mV and 1.49 mV at the monitor's
supply pins, as in release 1.0.

Clocks
------

The clock stage (``make cts``) builds one tree each for ``clk``, ``hclk``
and ``sensor_clk`` after the scan chains are stitched. The trees use
``BUFx12f_ASAP7_75t_L`` under a ``BUFx16f_ASAP7_75t_L`` root, with a skew
bound of 20 ps, a slew bound of 60 ps and leaf clusters of at most 24
sinks and 30 um across. The decision-queue clock gates' flops are spread
over the whole placement fence, and without the bound on the span their
leaves held clusters 50 um tall that missed the 60 ps clock slew limit at
TT (build cand1 in *Stations without logic, and the hold cells*). The
legalizer keeps cells that are not in a fence's group out of it, so
every tree buffer that drives only cells of the placement unit is put
into the unit's group at the centre of its loads, from the leaves up,
before the first legalization. Left on the fence's edges, one leaf stood
40 um from its registers, and 18 pins reached 64.9 ps in run release-04;
in release 1.0, with 231 buffers fenced, the worst clock slew at TT was
26.3 ps, and in release 1.1, with 247, it is 31.3 ps. The trees are built without looking at the data paths, because the timing-driven build
skewed ``clk`` on purpose and cost hold buffers (route-03). The 72 spare
flops are sinks of ``clk`` like any register, against 14,950 registers of
``clk`` in release 1.1. Clock wires
are routed on M4 to M7 and are priced as M5 while the tree is built and
repaired. Once the trees stand, the constraints are read again, so that
the port budgets count from the mean clock arrival at the registers.

The SRAM clock pins are taken off ``clk`` while the tree is built, so
that it balances the registers alone. Each SRAM is then hung back on the
``clk`` tree through two ``BUFx6f_ASAP7_75t_L``. One sits beside a tree
buffer within 30 um of the SRAM's clock pin (60 or 120 um where none
nearer fits) and takes that buffer's input. The other sits at the SRAM
and drives its clock pins. The tree buffer is chosen so that the SRAM's
clock arrives 35 ps ahead of the mean register arrival at the fast
corner, and a tap that misses by more than 10 ps is moved by half its
miss, four rounds at most. The early clock meets the SRAMs' 50 ps hold on
their 2,528 inputs, where delay cells on every input would crowd the
channels.

Registers at the ports must see the clock within 50 ps of each other at
SS. The tree's skew bound holds for all registers together, and in run
release-01 39 port registers at the ends of long branches were up to 59
ps apart from the rest. Once the SRAMs hang on the tree, the clock stage
therefore moves every port register of ``clk`` whose arrival lies more
than 35 ps from their mean onto the nearest leaf, within 40 um, whose
arrival brings it within 17.5 ps of that mean. It prints the count in its
``Port registers`` line.

The clock figures of release 1.1, from the change stage's timing on
the extracted routes (``final_clocks.rpt``), are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Insertion of ``clk`` at its registers, mean (ps)
     - 280.8
     - 142.6
   * - Spread of ``clk`` over its registers (ps)
     - 27.9
     - 20.3
   * - SRAM clock arrival ahead of the registers (ps)
     - 37.6 to 98.6
     - 18.8 to 47.9

Every SRAM input meets its hold through the early clock alone. In
release 1.0 page-list macros 0 and 1 found no tree buffer early enough,
and hold repair put 30 delay cells on their address inputs.

The flow adds 3,932 hold delay cells in release 1.1, against a plan of
about 2,000 (5,194 in release 1.0). The input ports take 2,800 of them,
because about 1,500 input bits with a minimum input delay of 0 at the
mean clock arrival need 50 to 75 ps each, less the delay of the port
buffer and its wire; this share stands. Scan links take 866, nearly all
between flops of the free branches on different leaves. The run records
*Stations without logic, and the hold cells* and *Release 1.1* give the
classes, and ``scripts/hold_cells.py`` counts them on any final layout.

Scan
----

Every flop is swapped for its scan twin at the floorplan stage, and the
scan stage (``make scan``) stitches eight chains by location after
placement. Each ``scan_in`` enters through a ``BUFx2_ASAP7_75t_R`` at the
west edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
   * - 0
     - the west transmit station, then the east one (1,088 flops)
   * - 1 to 7
     - the core flops, the 72 spare flops among them, in seven bands of
       equal count by height, and in the
       band nearest the fabric flops one stretch of ``hclk`` and
       ``sensor_clk`` flops in the order ``clk``, ``hclk``,
       ``sensor_clk``, ``hclk``, ``clk``

Each band is run in an even number of horizontal strips about 4 um high,
east and west in turn, so that its chain starts and ends near the scan
pins on the west edge. The flops of each decision-queue clock gate are
taken out and stitched as one stretch of their own, inserted where it
adds the least wire, because links between two gated branches needed
hold delay cells (2,988 of them in run release-03, 43 in release 1.1). A lockup latch (``DLLx1_ASAP7_75t_R``) on the clock
of the flop before it follows every change of clock, and every such
change is between two clocks whose crossings are already bounded. A
chain never ends on the first stage of a synchronizer, and no such stage
is the last flop before a lockup latch, whose input it would drive in
every mode. The chain order is
written to ``scan_chains.tsv``, and ``make check-chains`` holds the
stitched DEF to it.

The scan enable drives every scan flop, so its repair buffers are
replaced by a tree of clustered buffers, from the leaves up:
``BUFx6f_ASAP7_75t_R`` for at most 32 loads each, then
``BUFx8_ASAP7_75t_R`` for 16, ``BUFx12f_ASAP7_75t_R`` for 8 and one
``BUFx12f_ASAP7_75t_R`` at the root. In release 1.1 the chains held
1,088 flops (chain 0) and 2,039 or 2,040 flops (chains 1 to 7) with 4
lockup latches, and ``make check-scan`` shifted a pattern through all
eight chains of the final netlist.

Spare cells
-----------

The block carries 72 groups of spare cells, so that a later change can be
made in metal alone. The spare stage (``flow/spares.tcl``, ``make
spares``) places them after the power grid and before global placement,
and the placer then spreads the logic around them.

The groups stand on a grid of 12 columns by 6 rows over the die, with a
column pitch of 395.712 / 12 = 32.976 um and a row pitch of
159.840 / 6 = 26.64 um. Group ``c<CC>r<R>``, with ``CC`` from 00 to 11
west to east and ``R`` from 0 to 5 south to north, has its grid point at
((CC + 0.5) x 32.976, (R + 0.5) x 26.64) um. No point of the die lies
farther from the nearest grid point than half of each pitch, 16.488 +
13.32 = 29.808 um in Manhattan distance, so a change reaches a spare
within 30 um of wire. A grid of 12 by 5 would leave 16.488 + 15.984 =
32.47 um at the point between four groups (finding S2-4 of *Design
review*).

.. list-table:: One group
   :header-rows: 1

   * - Cells
     - Master
     - Use
   * - ``inv_a``, ``inv_b``
     - ``INVx2_ASAP7_75t_R``
     - inversion, polarity fixes
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - buffering, delay
   * - ``nand2_a``, ``nand2_b``
     - ``NAND2x2_ASAP7_75t_R``
     - gating, decode
   * - ``nor2_a``, ``nor2_b``
     - ``NOR2x2_ASAP7_75t_R``
     - gating, decode
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - two-way select (the kit has no x2)
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - two-way select (the kit has no x2)
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - compare, parity
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - a register, the scan twin of the design's ``DFFHQNx1_ASAP7_75t_R``
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - the group's constant 0

A cell is named ``spare_<group>_<cell>``, for example
``spare_c07r3_nand2_a``. The gates are x2 wherever the kit has an x2,
because a wire to a spare costs about 40% less delay behind x2 drive
(see Fix cost below). The 12 cells are 6.048 um wide
together and stand in two adjacent rows of 3.024 um (56 sites) each, the
flop, ``nand2_a``, ``nor2_a`` and ``xor2`` in the lower row and the rest
in the upper one. A group covers 1.633 um2.

The tie-low cell drives the net ``spare_<group>_low``, which holds every
gate input and the flop's D at 0. The gate outputs have no net. The flop
is a working register of ``clk``. The clock stage puts its CLK on a leaf
of the ``clk`` tree, its SE is on the scan-enable tree, and the scan
stage stitches its SI and QN into a chain like any other ``clk`` flop. An
unclocked register would stop the constraint check, the sign-off
command's early and constrained checks, the scan stage's count of
unclocked scan flops, the clock-tree check and the floorplan check's
one-chain rule (finding S2-1). Every spare cell is FIXED in the DEF and
do-not-touch in the database, so repair never moves, resizes or removes
it. The flops lose their do-not-touch only while the port buffers are
put in and while the scan and clock stages wire their pins.

Placement
~~~~~~~~~

The stage finds the free sites by query. The rows are already cut around
the macros, their halos and the monitor's keep-out, and the stage takes
out the sites under fixed cells (the tap cells among them), under hard
placement blockages and under every group placed before. Each group then
takes the free window nearest its grid point, two adjacent rows with 56
free sites in both, chosen by the Manhattan distance from the grid point
to the window's centre. A grid point that falls on a macro, a halo, the
keep-out or a tap column so moves its group to the nearest free sites.

Such a move can leave sites of the group's own grid cell beyond 30 um of
every other group. The stage therefore looks, for each group, at the
sites of its grid cell that no other group reaches, and moves the group
to the nearest window from which it reaches them all, or failing that to
the window that misses them by the least. It samples the sites every 8
sites and keeps the reach 0.216 um short of 30 um, the largest error of
the sample. It prints each group that ends more than 2 um from its grid
point, and a ``Spare cells:`` line with the count, the area and the
largest move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Groups and cells
     - 72 groups, 864 cells
   * - Area
     - 117.6 um2 (72 x 1.633 um2)
   * - Largest move from a grid point
     - 17.91 um (``c01r0`` to ``c01r5``, beside the west macros)
   * - New ``clk`` sinks
     - 72

``make check-spares`` holds the final DEF to all of the above (*Project
checks*).

Fix cost
~~~~~~~~

Every wire to a spare adds delay, and the fix that it makes must fit in
the path's slack. ``scripts/fix_cost.py`` computes the cost from the
kit's RC settings (``platforms/asap7/setRC.tcl`` under ``$FLOW_HOME``)
and its RVT Liberty views at SS, and made the table below (``python3
scripts/fix_cost.py``). A leg of 30 um on M2, M3 or M4 carries 4.62 to
5.68 fF and, with a via each way on V1 to V3, 0.71 to 1.49 kohm. Each
cell is read at an input slew of 20 ps, about what an x1 gate gives into
one nearby pin, and drives one NAND2x1 input (0.925 fF), either at its
side or at the end of the leg. The table gives the worst arc, rise or
fall, and the worst of the three layers. The wire's own delay is
included as its Elmore delay into that pin, 2.7 ps on M4 to 5.5 ps on
M2. The slew that the wire adds, 1 to 2 ps, is left out, since it moves
the next gate's delay by less than 1 ps. At an input slew of 40 ps
(``--slew 40``) every delay grows by 4 to 7 ps, and the cost of a leg
changes by 3.5 ps at most.

The last column puts the spare between a NAND2x1 and its load, with a
30 um leg on each side, against the NAND2x1 driving the load directly.
The NAND2x1 then drives the first leg, and the spare sees its slower
edge.

.. list-table:: Fix cost at SS, 30 um legs, ``scripts/fix_cost.py``
   :header-rows: 1

   * - Cell
     - Driving one pin (ps)
     - Driving a 30 um leg (ps)
     - Cost of the leg (ps)
     - One-gate fix (ps)
   * - INVx1
     - 16.6
     - 57.7
     - 41.1
     - 114.2
   * - INVx2
     - 12.7
     - 36.4
     - 23.8
     - 99.0
   * - BUFx2
     - 31.3
     - 52.8
     - 21.5
     - 111.0
   * - NAND2x1
     - 21.7
     - 63.1
     - 41.4
     - 112.2
   * - NAND2x2
     - 18.4
     - 42.1
     - 23.7
     - 103.4
   * - NOR2x1
     - 19.7
     - 60.7
     - 41.0
     - 123.4
   * - NOR2x2
     - 16.5
     - 40.0
     - 23.5
     - 114.9
   * - AOI22x1
     - 23.5
     - 64.2
     - 40.7
     - 119.3
   * - OAI22x1
     - 23.3
     - 64.3
     - 40.9
     - 119.1
   * - XOR2x1
     - 39.3
     - 73.2
     - 33.9
     - 137.7
   * - XOR2x2
     - 51.2
     - 77.4
     - 26.2
     - 139.0

An x2 gate pays 21.5 to 26.2 ps for a 30 um leg, where an x1 gate pays
33.9 to 41.4 ps (finding S2-3). AOI22 and OAI22, which the kit has only
in x1, pay 41 ps. A fix at the full 30 um on both sides costs 99 to
139 ps, more than the worst setup slack of release 1.2 (+72.9 ps at SS),
because the x1 driver's own leg and its slow edge into the spare count
too. Such a fix suits a path with that much slack. A
point of the die lies on average (32.976 + 26.64) / 4 = 14.9 um from the
nearest grid point, and with 15 um legs the same fix costs 54 to 96 ps
(``python3 scripts/fix_cost.py --length 15``).

Reach
~~~~~

A point inside the rectangle spanned by the grid points lies in a cell of
the grid with a grid point at each corner. Its Manhattan distances to two
diagonally opposite corners add up to 32.976 + 26.64 = 59.616 um, so one
corner of each diagonal lies within 29.808 um. Every such point, 76% of
the die, therefore has at least two groups within 30 um, and every point
of the band outside the grid points, along the die edges, has at least
one. The table gives these figures of the grid by function, and the
figure of the final layout, which ``make check-spares`` prints: for each
function, the smallest number of its spares, over every site of the
rows, whose group centre lies within 30 um of the site.

.. list-table:: Spares within 30 um of any point
   :header-rows: 1

   * - Function
     - In a group
     - Grid, whole die
     - Grid, inside the grid points
     - Final layout
   * - Inverter
     - 2
     - 2
     - 4
     - 2
   * - Buffer
     - 1
     - 1
     - 2
     - 1
   * - NAND2
     - 2
     - 2
     - 4
     - 2
   * - NOR2
     - 2
     - 2
     - 4
     - 2
   * - AOI22
     - 1
     - 1
     - 2
     - 1
   * - OAI22
     - 1
     - 1
     - 2
     - 1
   * - XOR2
     - 1
     - 1
     - 2
     - 1
   * - Flop
     - 1
     - 1
     - 2
     - 1
   * - Tie-low
     - 1
     - 1
     - 2
     - 1

Two or three groups near a point hold far fewer cells than ECO 1 took
(118, of which 20 decoded ``ID`` again). The revision field of ``ID``
therefore has tie cells of its own, so that a later revision is a change
of wiring alone (*Shinyanga-DDP specification*, ID revision field, and
finding S2-5).

ECO 1 (release 1.2)
-------------------

Release 1.2 was release 1.1's routed layout with the temperature
threshold added as a functional ECO. Release 2.0 has the threshold in its
RTL, so the ECO stage, its patches and its make targets are no longer in
the repository. To rebuild release 1.2, run ``make eco1`` in a clone of
its own commit, ``ff4caea``. There the ECO stage
(``eco/eco1/eco_stage.tcl``) runs on the routed database of release 1.1
and writes the ECO layout to ``build/flow/shinyanga_ddp_eco1``. This
section records how that layout was made. Its 118 cells, 20 of them only
to decode ``ID`` again, are the reason why release 2.0 gives the revision
field of ``ID`` tie cells of its own (see Spare cells).

The stage only added cells. No cell of release 1.1 was moved, resized or
removed, and the outline, pins and clock tree stayed as they were. It
found every signal that it tapped by query from registers and ports of
the RTL, and stopped with an error where a structure was not as
expected:

.. list-table::
   :header-rows: 1

   * - Tap
     - Found as
   * - ``CONTROL`` write decode and its inverse
     - the select of the next-state mux at the D gate of ``u_ahb.control[0]``
   * - AHB reset
     - the other input of that D gate
   * - ``SENSOR`` load and hold selects
     - the selects of the D gate of ``u_ahb.sensor[0]``
   * - ``hrdata`` load condition
     - the one net that reaches the D gate of all 32 ``hrdata`` flops,
       through its inverter, taken with the AHB reset
   * - served word
     - ``record_history``, ``phase_word`` and the core side of the
       ``haddr[11:2]`` port buffers

The read multiplexer's own word decode is spread through synthesized
gates, so the ID, ``CONTROL`` and ``STATUS`` selects were decoded again
(20 cells). The other new cells were the 12 ``threshold`` flops with an
inverter, a load mux and a reset gate each, the inverted next ``SENSOR``
value (12 muxes and one gate for bit 31), the comparator (a borrow
rippled through 11 ``MAJx2`` cells after one AND gate, and 6 cells for
``threshold`` not 0 and the result), 4 gates that join each select with
the ``hrdata`` load condition, and 15 gates at the ``hrdata`` D pins: an
AO21 on bits 15:4 and 2, an OR on bit 1 and an AND on bit 0.

Each new cell was first put at the mean position of the cells that it
connects to. Fill was cleared from the rectangle that these positions
cover, with 10 um of margin, and the new cells were legalized into its
free sites while every cell of release 1.1 was locked. The 12 flops hung
on the nearest leaf of the ``hclk`` tree among the leaves that drive the
AHB registers, and were stitched as one stretch into the chain that holds
``u_ahb.control[0]``, between the two consecutive ``hclk`` flops where
they add the least wire. The stage wrote the new chain order to
``scan_chains.tsv``.

Only the nets of the new cells, tapped nets included, lost their wires
and were routed again, and the router was free to move neighbouring wires
to clear its own violations. Hold was checked on the new paths alone
(the new flops' data and scan inputs, the scan input of the flop after
the stretch and the 16 gated ``hrdata`` D pins), and delay cells were put
ahead of a pin that had less than 10 ps at FF. Slew, capacitance and
fanout were reported for the whole layout afterwards.

.. list-table:: ECO stage, trial run eco1-01 on the routed database of release 1.1
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 118 (no hold cells were needed)
   * - Nets routed again by the stage
     - 202, of which the sign-off command counts 274 as rerouted
   * - Slack of the new paths, extracted
     - setup +353.2 ps at SS, hold +23.2 ps at FF
   * - Whole layout, extracted, in the layout tool
     - setup +68.3 ps at SS, hold +7.7 ps at FF, as in release 1.1
   * - Scan chain 6
     - 2,055 entries (2,043 in release 1.1)

.. figure:: eco1_cells.png

   The 118 cells of ECO 1 (green) among release 1.1's cells, trial run
   eco1-01.
