# Shinyanga-DDP

Shinyanga-DDP is the receive direct-data-placement engine of one port of a
dual-port 200 GbE iWARP NIC. It takes in-order TCP payload from the offload
engine, decodes the DDP/RDMAP header of each segment, checks it against the
stream, region and page tables, and writes the payload to host memory at its
final address. The block is flat in ASAP7 at 1.0 GHz, with 20 SRAM macros, a
544-bit transmit feedthrough and the thermal monitor as a black box.

![Macros (green), the thermal monitor (yellow), the placement unit's fence (cyan) and the feedthrough band with its stations (magenta), final layout of run release-04](doc/layout_readme.png)

## Status

The block is **not signed off**. Run release-04, `make signoff
SIGNOFF_RECORD=1` in a fresh clone of commit `8f43d28`, built the layout
from synthesis and ended SIGNOFF FAIL: 27 checks passed, 6 were not
applicable, and one failed. The clock slew at TT is 64.9 ps against
60 ps at 18 of 15,368 clock pins, behind the decision-queue clock gates
in the placement unit's fence; it stands in `signoff/pending` with its
cause. The project's own checks all passed on the same layout (6 of 6).
The figures below come from that run, and runs/signoff.csv holds its
record.

The first invocation in that clone, `make signoff SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1`, built the whole layout and then stopped, because the
sign-off command refuses to record in a release run. The recording run
followed in the same clone on that layout. No release run (`--release`)
has been made, since an item is open, and the hand-off checks joined
`make signoff` after the run (commit `eecce36`) and have not yet run on
this layout. The record is [runs/release-04.rst](runs/release-04.rst);
the changes that led to it are in
[runs/closure-04-stations-hold.rst](runs/closure-04-stations-hold.rst).

The RTL was frozen at commit `0833dbd`. Four changes followed, each with a
reason from a report or a failing test: the reset synchronizers' test
bypass and the decision queue's form (commit `26e285b`), the AHB context
access arbitration (commit `65ad483`, finding R3-1), and the transmit
stations, which now carry the bus inverted between them so that no cell
stands there (commit `46b4f64`, finding R3-2 in
[doc/design_review.rst](doc/design_review.rst)). The RTL is frozen at
`46b4f64`.

| Target | Limit | Measured in run release-04 | Verdict |
|---|---|---|---|
| Setup, `func` and `shift`, SS, TT and FF, 5% OCV, 30 ps uncertainty, extracted | slack >= 0 | +19.5 ps (func, SS, `post_valid` into `u_post.skid`) | pass |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +7.1 ps (func, FF) | pass |
| Clocks | `clk` 1.0 GHz; `hclk` 400 MHz and `sensor_clk` 50 MHz, asynchronous | timed in both modes at each corner; 8 of 8 crossing items | pass |
| Scan shift | 100 MHz, 8 chains | chains of 1,088 and 2,039 to 2,040 flops shifted at 10 ns in simulation of the final netlist (`make check-scan`); shift mode timed at 10 ns | pass |
| Port budgets | inputs 450, 400, 500 and 1,250 ps; outputs 500, 400, 500 and 1,250 ps | in `constraints/`, held to the specification by the `sdc` check | pass |
| Pin edges | receive and receive-post north, placement south, completion and `ft_out` east, `ft_in` and AHB west | every port on its edge (`make check-floorplan` on the placed DEF) | pass |
| Outline | 5:2, wide side east-west; die at most 63,251 um2 | 395.712 x 159.840 um, 63,250.6 um2 | pass |
| Utilization | 48% at the start | 47.4% at the floorplan, 50% routed | pass |
| Routing layers | signals on M1 to M7, M8 and M9 for supply | signal wires on M1 to M7 only; M8 and M9 hold the supply mesh | pass |
| Static drop, VDD and VSS | 3% (21 mV) | 1.80% VDD (12.6 mV), 2.05% VSS (14.3 mV) | pass |
| Static drop at the monitor's supply pins | 2% (14 mV) | 1.31 mV VDD, 1.46 mV VSS (own check) | pass |
| Monitor to `u_placement` cell centroid | <= 30 um | 6.1 um (own check) | pass |
| Monitor keep-out | no routing over it on M1 to M5, 2 um halo | 29 M4 stubs to its own pins, 0.024 um into the box; nothing else; halo clear (`make check-keepout`) | pass |
| Transmit feedthrough | two stations, exactly two cycles, no logic, own chain | all 544 bits pass two flops on chain 0 with buffers alone (`make check-feedthrough`); `+test=feedthrough` and every run check `ft_out` two cycles after `ft_in` | pass |
| SLVT share of cells | <= 35% | 6.5%, 4,324 of 66,673 (own check) | pass |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over, every mode and corner | pass |
| Clock tree | 60 ps clock slew at TT; port-register skew 50 ps | clock slew 64.9 ps at TT at 18 of 15,368 pins; port-register skew 21.5 ps at SS; `clk` insertion 250.9 ps mean, 59.0 ps spread over 14,950 registers at SS | **fail** (slew) |
| Router rules, DRC, LVS | none | 0 router markers, DRC and LVS pass | pass |
| Equivalence, RTL against the final netlist, gate-level simulation |  | pass | pass |
| Receive beats per cycle, aligned | >= 1.0 | 1.0 (`+test=workload`) | pass |
| Cycles per one-beat segment | <= 2.0 | 2.0 (`+test=short`) | pass |
| First input beat to first write | <= 14 cycles | 12, and 13 unaligned | pass |
| Stream match across the in-flight slots | all 16 slots in one cycle | match at cycle 1 over every slot; `+test=untagged` sends one-beat segments of one stream back to back, each matching the slot that the one before opened in the cycle before its first beat, and `+test=short` repeats streams at 2.0 cycles a segment | pass |
| AHB table and context access | 40 and 64 cycles | 15 and 27 cycles at seed 1 | pass |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20, the main testbench alone | pass |
| Cells after synthesis | about 50,000 | 50,281 at `SLOTS` = 16 | reported |
| Hold delay cells | about 2,000 planned | 5,554, of which 3,559 on input ports | reported |
| Power on the workload |  | 171.8 mW | reported |
| Hand-off views | GDS, netlist, abstract, Liberty, monitor views, note | written by `make handoff` on this layout with the rule of commit `8f43d28`; the views and their checks of commit `eecce36` not yet run on it (on release-03: abstract and FF model pass, SS model 3 arcs over 5 ps, netlist equivalent) | open |

## Known weaknesses

These pass the checks but fall short of the plan, or rest on an assumption.

- Setup at SS is +19.5 ps, on `post_valid` into the receive-post skid
  buffer, just under the 20 ps that the hold work was to leave. Detailed
  routing took 13 ps off the flow's estimate at global route in this run.
- The flow adds 5,554 hold delay cells against a plan of about 2,000.
  3,559 sit on input ports, which have a minimum input delay of 0 at the
  mean clock arrival, 914 on scan links between flops of the free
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
