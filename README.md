# Shinyanga-DDP

Shinyanga-DDP is the receive direct-data-placement engine of one port of a
dual-port 200 GbE iWARP NIC. It takes in-order TCP payload from the offload
engine, decodes the DDP/RDMAP header of each segment, checks it against the
stream, region and page tables, and writes the payload to host memory at its
final address. The block is flat in ASAP7 at 1.0 GHz, with 20 SRAM macros, a
544-bit transmit feedthrough and the thermal monitor as a black box.

![Macros (green), the thermal monitor (yellow), the placement unit's fence (cyan) and the feedthrough band with its stations (magenta), final layout of release 1.0](doc/layout_readme.png)

## Status

**Release 1.0** is the layout of commit `8ec8870`, and it is signed off:
`make signoff SIGNOFF_RELEASE=1` in a fresh clone of that commit built the
layout from synthesis and ended SIGNOFF PASS, with 29 checks passed and 5
not applicable. The release bars held every check to its limit with
nothing open, counted the main testbench alone for coverage and mutants,
and found the run's figures within 2% of the record in `runs/signoff.csv`.
The record was written first, from `make final` and the sign-off command
with `--record` in a fresh clone of commit `fef1c84`, whose design inputs
equal those of `8ec8870`, since the command takes `--record` and
`--release` only in separate runs. After the release run, `make signoff
SIGNOFF_RECORD=1` and `make handoff` in another fresh clone of `8ec8870`
passed again (28 passed, 6 not applicable) and wrote the same record. The
three final DEF files are identical. The project's own checks passed (6 of
6) in every run. Of the hand-off checks, the abstract and the netlist
equivalence passed, and the Liberty models failed on a few pessimistic
arcs (see below). The figures below come from that layout, and
[runs/release-1.0.rst](runs/release-1.0.rst) records the three runs.

What is open:

- `make check-liberty` fails. At SS, five setup arcs of the inputs
  `wr_ready`, `post_valid` and `cpl_ready` ask 6.4 to 8.9 ps more than
  flat timing at the constraints' 5 fF output load. The late
  clock-to-output arcs of `scan_out[0]` lie 94 to 105 ps late at SS and 44
  to 47 ps late at FF, and its early arcs up to 8.7 ps early at SS. Every
  error is pessimistic for the integrator. The model writer times these
  arcs with the other outputs at an end of their load tables (the largest
  load for setup and late arcs, the smallest for early ones), and each of
  these paths meets an output port's own net. With those loads, flat
  timing agrees with every arc within 1.75 ps (see *Shinyanga-DDP
  integration notes*, Timing models). A buffer of its own on each output
  whose net has other loads would let the check pass without limiting your
  load. Two trials of the change stage went part of the way: moving the
  block's own loads behind buffers cured every setup arc, and buffers at
  the pins found no room on the routed layout. The buffers belong before
  global placement, which takes a new release run.
- The TT Liberty model and the netlist for LVS are written and not
  checked.

The RTL was frozen at commit `0833dbd`. Four changes followed, each with a
reason from a report or a failing test: the reset synchronizers' test
bypass and the decision queue's form (commit `26e285b`), the AHB context
access arbitration (commit `65ad483`, finding R3-1), and the transmit
stations, which now carry the bus inverted between them so that no cell
stands there (commit `46b4f64`, finding R3-2 in
[doc/design_review.rst](doc/design_review.rst)). The RTL is frozen at
`46b4f64`.

| Target | Limit | Measured in release 1.0 | Verdict |
|---|---|---|---|
| Setup, `func` and `shift`, SS, TT and FF, 5% OCV, 30 ps uncertainty, extracted | slack >= 0 | +34.2 ps (func, SS, `post_valid` into `u_post.skid[34]`) | pass |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +6.9 ps (func, FF, a scan link in the decision queue) | pass |
| Clocks | `clk` 1.0 GHz; `hclk` 400 MHz and `sensor_clk` 50 MHz, asynchronous | timed in both modes at each corner; 8 of 8 crossing items | pass |
| Scan shift | 100 MHz, 8 chains | chains of 1,088 and 2,039 to 2,040 flops shifted at 10 ns in simulation of the final netlist (`make check-scan`); shift mode timed at 10 ns | pass |
| Port budgets | inputs 450, 400, 500 and 1,250 ps; outputs 500, 400, 500 and 1,250 ps | in `constraints/`, held to the specification by the `sdc` check | pass |
| Pin edges | receive and receive-post north, placement south, completion and `ft_out` east, `ft_in` and AHB west | every port on its edge (`make check-floorplan` on the placed DEF, `make check-abstract` on the final DEF) | pass |
| Outline | 5:2, wide side east-west; die at most 63,251 um2 | 395.712 x 159.840 um, 63,250.6 um2 | pass |
| Utilization | 48% at the start | 47.4% at the floorplan, 50.4% routed | pass |
| Routing layers | signals on M1 to M7, M8 and M9 for supply | signal wires on M1 to M7 only; M8 and M9 hold the supply mesh | pass |
| Static drop, VDD and VSS | 3% (21 mV) | 1.41% VDD (9.9 mV), 1.54% VSS (10.8 mV) | pass |
| Static drop at the monitor's supply pins | 2% (14 mV) | 1.33 mV VDD, 1.49 mV VSS (own check) | pass |
| Monitor to `u_placement` cell centroid | <= 30 um | 6.1 um (own check) | pass |
| Monitor keep-out | no routing over it on M1 to M5, 2 um halo | 29 M4 stubs to its own pins, 0.024 um into the box; nothing else; halo clear (`make check-keepout`) | pass |
| Transmit feedthrough | two stations, exactly two cycles, no logic, own chain | all 544 bits pass two flops on chain 0 with buffers alone (`make check-feedthrough`); `+test=feedthrough` and every run check `ft_out` two cycles after `ft_in` | pass |
| SLVT share of cells | <= 35% | 6.5%, 4,305 of 66,323 (own check) | pass |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over, every mode and corner | pass |
| Clock tree | 60 ps clock slew at TT; port-register skew 50 ps | clock slew 26.3 ps at TT; port-register skew 20.1, 21.2 and 23.0 ps at SS, TT and FF; `clk` insertion 252.3 ps mean, 50.7 ps spread over 14,950 registers at SS (own check) | pass |
| Router rules, DRC, LVS | none | 0 router markers, DRC and LVS pass | pass |
| Equivalence, RTL against the final netlist, gate-level simulation |  | pass | pass |
| Receive beats per cycle, aligned | >= 1.0 | 1.0 (`+test=workload`) | pass |
| Cycles per one-beat segment | <= 2.0 | 2.0 (`+test=short`) | pass |
| First input beat to first write | <= 14 cycles | 12, and 13 unaligned | pass |
| Stream match across the in-flight slots | all 16 slots in one cycle | match at cycle 1 over every slot; `+test=untagged` sends one-beat segments of one stream back to back, each matching the slot that the one before opened in the cycle before its first beat, and `+test=short` repeats streams at 2.0 cycles a segment | pass |
| AHB table and context access | 40 and 64 cycles | 15 and 27 cycles at seed 1 | pass |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20, the main testbench alone | pass |
| Cells after synthesis | about 50,000 | 50,281 at `SLOTS` = 16 | reported |
| Hold delay cells | about 2,000 planned | 5,194, of which 3,296 on input ports | reported |
| Power on the workload |  | 171.7 mW | reported |
| Hand-off views | GDS, netlists, abstract, Liberty, SPEF, SDC, monitor views, note | all written by `make handoff`; abstract and netlist equivalence pass; Liberty models against flat timing fail at SS (9 arcs) and FF (2 arcs), all pessimistic | **fail** (own check) |

## Known weaknesses

These pass the checks but fall short of the plan, or rest on an assumption.

- The flow adds 5,194 hold delay cells against a plan of about 2,000.
  3,296 sit on input ports, which have a minimum input delay of 0 at the
  mean clock arrival, 833 on scan links between flops of the free
  branches on different leaves, and 30 on page-list macros 0 and 1, which
  find no tree buffer early enough.
- The staging register files are routed through a copy of the kit's
  abstract with the supply rails kept 0.1 um back from the pins, the least
  that the M4 spacing rule allows (see *Shinyanga-DDP integration notes*,
  Staging register files). The real macro must keep that clearance.
- The sign-off drop analysis adds the specification's macro power (4 mW
  per 256x128 macro, 2 mW per 256x64 macro or register file) to the power
  that the macros' Liberty views give, so each macro draws 4.8 to 7.6 mW
  there. The drop limit is met at that higher power.
- The requirements' statement that 8 tracker slots lower the short-segment
  rate to one per four cycles does not hold for this pipeline: the rate is
  2.0 cycles per segment at 8, 16 and 32 slots (see the specification).
- Three mutants survive the main testbench; the testbench notes give the
  reason that no check the specification allows can see them.
- The layout tool times the inputs of a gate that carry one signal as
  switching together, and OpenSTA times each on its own. On AO32 inputs
  the two differ by up to 15 ps, which may also sway the tool's hold
  repair. The hand-off models are written with inputs timed one by one.
- Code repeats itself in places: the port lists of the testbenches, the
  input and output port-buffer loops of the change stage, and the check
  loops of the make includes.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through global placement
with its own checks, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed DEF, the floorplan check, the
reference model's tests and the self-tests of the project's own checks and
of the hand-off checks (each must fail on a broken input), and ends with a line `N passed, M failed`. It
takes about 13 minutes.

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement |
| `make bench` | Every testbench run in the simulator |
| `make bench-cases` | The protocol models' counterexamples as directed cases |
| `make final` | Scan stitching, clock tree, routing, change stage and the GDS |
| `make handoff` | GDS, LEF abstract, netlist with and without physical-only cells, SPEF per corner, SDC per mode, a Liberty model per corner and the monitor's views |
| `make check-handoff` | The abstract against the final DEF, each Liberty model against flat timing at SS and FF, the hand-off netlist against the RTL |
| `make signoff` | `make final`, every check of the sign-off command, then `make own-checks` and `make check-handoff`; with `SIGNOFF_RECORD=1` the run's figures go to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars (the command takes only one of the two in a run) |
| `make own-checks` | Scan shift, unknowns after reset, SLVT share, utilization, the monitor's distance and drop, clock skew, the feedthrough's stations, the monitor keep-out on the routed layout |
| `make hold-cells` | Hold delay cells of the final layout by endpoint class |
| `make readme-image` | The README picture from the final layout |
| `make model` | The protocol models (outside CI; needs Debian's `rumur` package) |
| `make ci` | The CI checks listed above |

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS counts as signed off), the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, Yosys and Python 3. `build/` holds every result and is never
committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Formats, checks, pipeline, memories, clocks |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ordering and resets, as seen from outside |
| [doc/floorplan.rst](doc/floorplan.rst) | Floorplan, power grid, clock structure and scan as built |
| [doc/integration.rst](doc/integration.rst) | Integration notes and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the runs that cover them |
| [doc/models.rst](doc/models.rst) | The protocol models and the reference model |
| [runs/](runs/) | The table of flow runs and a record of each run that decided something |
