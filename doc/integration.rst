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

The layout views are built under ``build/flow/shinyanga_ddp/`` by the
make targets of ``tools/flow.mk`` and ``tools/handoff.mk``, which *Flow
tools* (in ``tools/``) describes with the tool that runs each step.
``make handoff`` (the default target of ``make``) builds the routed layout
if needed and writes every view into ``handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Target and file
     - State
   * - GDS
     - ``handoff/shinyanga_ddp.gds``, from ``make final``
     - merged from ``final/shinyanga_ddp.def`` with the kit's cell layouts.
       The SRAM and monitor cells are left empty, so you must merge their
       own layouts.
   * - Netlist
     - ``handoff/shinyanga_ddp.v``
     - the routed netlist with its repair, clock and hold buffers
   * - LEF abstract
     - ``handoff/shinyanga_ddp.lef``
     - pins and obstructions of the routed block, occupied layers bloated
   * - Liberty timing model, SS, TT and FF
     - ``handoff/shinyanga_ddp_SS.lib``, ``_TT.lib`` and ``_FF.lib``
     - each written in a session with only its own corner loaded, on the
       extracted parasitics and without the port driver, so that the
       clock-to-output arcs carry that corner's delays alone
   * - SPEF
     - ``handoff/shinyanga_ddp.spef``
     - extracted with the kit's one set of rules, which serves every
       corner
   * - SDC
     - ``handoff/shinyanga_ddp.func.sdc``
     - the functional constraints as the timer reads them, with the port
       budgets written out. The sources stay ``constraints/func.sdc`` and
       ``constraints/shift.sdc``.
   * - Monitor views
     - ``views/thermal_monitor.lef``, ``views/thermal_monitor_ss.lib``,
       ``_tt.lib`` and ``_ff.lib``
     - kept in the repository, written by hand (see Thermal monitor)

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
``sensor_clk``. Its inputs come from ``hclk`` registers through two-flop
synchronizers, and its readings cross to ``hclk`` as the specification
describes in section Clocks and resets.

The monitor is placed at the middle of the placement unit's fence, below
the staging macros. It must lie within 30 um of the cell centroid of
``u_placement``, the block's hot spot, and ``make check-floorplan`` holds
every placed DEF to that rule.

The static drop at the monitor's supply pins may be at most 14 mV. It is
read by ``make check-layout`` from ``VDD.voltage.csv`` and
``VSS.voltage.csv`` in the ``ir`` folder of the sign-off run, on the
monitor's pin shapes. In run release-03 it was 1.31 mV on VDD and 1.46 mV
on VSS, with the monitor at (189.216, 19.440) in R0, 6.4 um from the cell
centroid of ``u_placement``. These are the figures to hand on with the
monitor's placement.

Staging register files
----------------------

The kit's abstract of ``fakeregfile_128x64`` draws its M4 supply rails to
within 48 nm of the pin side, in line with 52 of its 210 signal pins. A
wire into one of those pins cannot then meet the M4 end-of-line rule,
and in run release-01 the router left 105 markers at them. The flow
therefore reads a copy of the abstract, written at build time by
``flow/regfile_abstract.py`` into ``build/flow/shinyanga_ddp/views/``, in
which every supply rail starts 0.3 um inside the pin side. The floorplan,
the GDS merge and the sign-off configuration all read that copy. You must
check that the register file that replaces this model keeps its own rails
at least that far from its pins, or give the flow its real abstract.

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
and each bit passes only buffers (repeaters, hold delay cells and the
output port buffer) between ``ft_in``, its two flops and ``ft_out``.
``make check-feedthrough`` tests this bit by bit on the final netlist.

SRAM models
-----------

The SRAM views of the kit are typical only. The constraints derate the
SRAMs' own delays by 10% each way at every corner, and every figure that
rests on them is an estimate. That covers the SRAM read and write paths,
the SRAMs' early clocks and their hold, and any Liberty model that is
written from this block.
