# Shinyanga-DDP

Shinyanga-DDP is the receive direct-data-placement engine of one port of a
dual-port 200 GbE iWARP NIC. It takes in-order TCP payload from the offload
engine, decodes the DDP/RDMAP header of each segment, checks it against the
stream, region and page tables, and writes the payload to host memory at its
final address. The block is flat in ASAP7 at 1.0 GHz, with 20 SRAM macros, a
544-bit transmit feedthrough and the thermal monitor as a black box.

![Macros (green), the thermal monitor (yellow), the placement unit's fence (cyan) and the feedthrough band with its stations (magenta), final layout of release 1.1](doc/layout_readme.png)

## Status

**Release 1.2** adds a temperature threshold to the AHB registers
(`CONTROL` bits 15:4, `STATUS` bit 2, `ID` 0x44445002; see
[doc/interface.rst](doc/interface.rst)) as a functional ECO on the routed
layout of release 1.1. Release 1.1's RTL, testbench and flow scripts are
unchanged, and `make` still builds its layout. The change is a set of
patches in `eco/eco1/`, which make applies to a copy under `build/`, and
one ECO stage, `eco/eco1/eco_stage.tcl`, which adds 118 cells to release
1.1's routed database and routes only the nets that they touch (see
[doc/floorplan.rst](doc/floorplan.rst), ECO 1). Its sign-off
configuration is `signoff/shinyanga_ddp_eco1.toml`. The picture
[doc/eco1_cells.png](doc/eco1_cells.png) shows the 118 cells in the
layout.

Release 1.2 is the layout of commit `ff4caea`, and it is signed off.
`make signoff SIGNOFF_RELEASE=1` in a fresh clone of that commit, with an
empty HOME, built both layouts from synthesis and exited 0: SIGNOFF PASS
for `shinyanga_ddp` (release 1.1, 29 passed, the record check included)
and SIGNOFF PASS for `shinyanga_ddp_eco1` (release 1.2, 30 passed, among
them `frozen` and `goals`: 118 cells added, 0 removed, resized or moved,
274 nets rerouted, against at most 200 and 300). Between them, the
equivalence checker proved the ECO netlist equal to the patched RTL. The
own checks passed 7 of 7 on each layout and the hand-off checks 5 of 5 on
the ECO's views; `make handoff` then exited 0. The recording run before
it (`make final` and `make signoff SIGNOFF_RECORD=1` in a fresh clone of
`590f77a`) wrote the record in `runs/signoff.csv`. After the release run,
`make signoff SIGNOFF_RECORD=1` and `make handoff` ran again in a fresh
clone of `e73929d`, whose code equals the release commit's: both exited
0 and wrote the same record byte for byte. All three runs built the same
files: release 1.1's final DEF equals its own release runs', and the ECO
layout is the same file in each.
[runs/release-1.2.rst](runs/release-1.2.rst) gives both runs' verdicts
and the comparison with release 1.1; the trial that led to it is
[runs/eco1-01.rst](runs/eco1-01.rst). The figures below come from the
ECO layout of the recording run, which the release run's `record` check
matched. `make ci` passed on a clean clone of `e73929d` with an empty
HOME: 9 passed, 0 failed, 879 s.

**Release 1.1**, the previous release, is the layout of commit `592c605`, and it is signed off.
It keeps the RTL of release 1.0 and buffers every signal port at its pin
before global placement, so that each port net carries exactly one cell
and the hand-off models no longer depend on the loads on other ports.
`make signoff SIGNOFF_RECORD=1` and `make handoff` in a fresh clone of
`873736f` (the same design inputs, without the record) wrote the record
in `runs/signoff.csv`: SIGNOFF PASS, 28 passed, 6 not applicable. `make
signoff SIGNOFF_RELEASE=1` and `make handoff` in a fresh clone of
`592c605` then passed with the release bars: SIGNOFF PASS, 29 checks
passed (the record check included) and 5 not applicable, with nothing open
and the main testbench alone counted for coverage and mutants. Both `make signoff` runs ended with exit
status 0: the project's own checks passed 7 of 7, and the hand-off checks
4 of 4. [runs/release-1.1.rst](runs/release-1.1.rst) records both runs
and the comparison with release 1.0.

Release 1.0 is the layout of commit `8ec8870`
([runs/release-1.0.rst](runs/release-1.0.rst)). It passed sign-off, but
its Liberty models failed `make check-liberty` on a few pessimistic arcs
at each corner, because 769 output nets also fed logic inside the block.

What is closed in release 1.1:

- `make check-liberty` passes at SS, TT and FF: 8,310 arcs at each
  corner, none more than 0.86 ps from flat timing (release 1.0: up to
  104.6 ps at SS).
- The TT model and the netlist for LVS are checked (`make
  check-liberty`, `make check-lvs-netlist`).
- Every signal port has one buffer alone on its net (`make check-ports`).
- The change stage no longer buffers ports, and the make includes share
  one check loop.

What is open in release 1.2: nothing of the sign-off. The first
recording run's session ended during its last three hand-off checks,
which then ran again in the same clone, so that run has no single exit
status of `make signoff`; the second recording run and the release run
both exited 0.
No top was routed against the ECO abstract (`check-abstract-release`
shows its outline and pins equal to release 1.1's). The weaknesses below
remain.

The RTL was frozen at commit `0833dbd`. Four changes followed, each with a
reason from a report or a failing test: the reset synchronizers' test
bypass and the decision queue's form (commit `26e285b`), the AHB context
access arbitration (commit `65ad483`, finding R3-1), and the transmit
stations, which now carry the bus inverted between them so that no cell
stands there (commit `46b4f64`, finding R3-2 in
[doc/design_review.rst](doc/design_review.rst)). The RTL is frozen at
`46b4f64`.

| Target | Limit | Measured in release 1.2 (recording run; the release run matched its record) | Verdict |
|---|---|---|---|
| Setup, `func` and `shift`, SS, TT and FF, 5% OCV, 30 ps uncertainty, extracted | slack >= 0 | +72.9 ps (func, SS, `post_valid` into `u_post.skid[14]`; +73.3 ps in release 1.1) | pass |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +7.6 ps (func, FF, a scan link in the descriptor addresses of `u_untagged`) | pass |
| Clocks | `clk` 1.0 GHz; `hclk` 400 MHz and `sensor_clk` 50 MHz, asynchronous | timed in both modes at each corner; 8 of 8 crossing items | pass |
| Scan shift | 100 MHz, 8 chains | chains of 1,088 and 2,039 to 2,051 flops (chain 6 with the 12 threshold flops) shifted at 10 ns in simulation of the final netlist (`make check-scan`); shift mode timed at 10 ns | pass |
| Port budgets | inputs 450, 400, 500 and 1,250 ps; outputs 500, 400, 500 and 1,250 ps | in `constraints/`, held to the specification by the `sdc` check | pass |
| Pin edges | receive and receive-post north, placement south, completion and `ft_out` east, `ft_in` and AHB west | every port on its edge (`make check-floorplan` on the placed DEF, `make check-abstract` on the final DEF) | pass |
| Outline | 5:2, wide side east-west; die at most 63,251 um2 | 395.712 x 159.840 um, 63,250.6 um2 | pass |
| Utilization | 48% at the start | 47.4% at the floorplan, 50.4% routed | pass |
| Routing layers | signals on M1 to M7, M8 and M9 for supply | signal wires on M1 to M7 only; M8 and M9 hold the supply mesh | pass |
| Static drop, VDD and VSS | 3% (21 mV) | 1.41% VDD (9.85 mV), 1.54% VSS (10.8 mV) | pass |
| Static drop at the monitor's supply pins | 2% (14 mV) | 1.33 mV VDD, 1.49 mV VSS (own check) | pass |
| Monitor to `u_placement` cell centroid | <= 30 um | 6.2 um (own check) | pass |
| Monitor keep-out | no routing over it on M1 to M5, 2 um halo | 29 M4 stubs to its own pins, 0.024 um into the box; nothing else; halo clear (`make check-keepout`) | pass |
| Transmit feedthrough | two stations, exactly two cycles, no logic, own chain | all 544 bits pass two flops on chain 0 with buffers alone (`make check-feedthrough`); `+test=feedthrough` and every run check `ft_out` two cycles after `ft_in` | pass |
| SLVT share of cells | <= 35% | 6.5%, 4,349 of 66,872 (own check) | pass |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over, every mode and corner; one buffer alone on every signal port's net (`make check-ports`) | pass |
| Clock tree | 60 ps clock slew at TT; port-register skew 50 ps | clock slew 31.3 ps at TT; port-register skew 11.7, 12.4 and 12.9 ps at SS, TT and FF; `clk` insertion 261.8 ps mean, 26.3 ps spread over 14,950 registers at SS (own check) | pass |
| Router rules, DRC, LVS | none | 0 router markers, DRC and LVS pass | pass |
| Equivalence, RTL against the final netlist, gate-level simulation |  | pass at both levels; the ECO netlist against the patched RTL also by the equivalence checker | pass |
| Receive beats per cycle, aligned | >= 1.0 | 1.0 (`+test=workload`) | pass |
| Cycles per one-beat segment | <= 2.0 | 2.0 (`+test=short`) | pass |
| First input beat to first write | <= 14 cycles | 12, and 13 unaligned | pass |
| Stream match across the in-flight slots | all 16 slots in one cycle | match at cycle 1 over every slot; `+test=untagged` sends one-beat segments of one stream back to back, each matching the slot that the one before opened in the cycle before its first beat, and `+test=short` repeats streams at 2.0 cycles a segment | pass |
| AHB table and context access | 40 and 64 cycles | 15 and 26 cycles at seed 1 (15 and 27 in release 1.1's bench) | pass |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 at each level; the 12 mutants of the new logic all killed (`make eco1-mutants` at `be50b51`) | pass |
| Cells after synthesis | about 50,000 | 49,595 for the patched RTL at `SLOTS` = 16; the ECO adds 118 to release 1.1's layout | reported |
| Hold delay cells | about 2,000 planned | 3,932, of which 2,800 on input ports (5,194 in release 1.0) | reported |
| Power on the workload |  | 172.3 mW (172.2 mW in release 1.1) | reported |
| Hand-off views | GDS, netlists, abstract, Liberty, SPEF, SDC, monitor views, note | written by `make handoff` from the ECO layout; `make check-handoff` 5 of 5: abstract equal to release 1.1's in outline and pins, Liberty within 0.89 ps of flat timing over 8,310 arcs at each corner, hand-off netlist equal to the patched RTL, netlist for LVS equal to the DEF | pass |

## Known weaknesses

These pass the checks but fall short of the plan, or rest on an assumption.

- The flow adds 3,932 hold delay cells against a plan of about 2,000.
  2,800 sit on input ports, which have a minimum input delay of 0 at the
  mean clock arrival (1,668 of them on `ft_in`, whose buffers stand close
  to the west station's flops), and 866 on scan links, nearly all between
  flops of the free branches on different leaves.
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
- The testbenches repeat their port lists; they are left as they are.
  The LEF readers of `scripts/check_lvs_netlist.py` and
  `scripts/hold_cells.py` share their parsing loop, each keeping other
  facts of a pin.
- `scripts/layout_views.tcl` repeats the LEF reading of `flow/load.tcl`,
  which also sources the layout tool's own settings that OpenROAD does
  not take; release 1.1's flow scripts stay as they are.
- The ECO stage's summary line "chain 6 grows to 2055 flops" counts the
  chain's 4 lockup latches with its 2,051 flops.
- The ECO's word decode repeats 20 cells of logic that the read
  multiplexer already holds in synthesized form, where no net carries
  the decode alone.
- The path-class report (`make timing-classes`) reads the netlist in
  OpenSTA, where the macros' clock pins enter the mean arrival that the
  port budgets count from, so its port paths at SS lie about 1 ps from
  the sign-off command's.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, its lock, design, bench and
coverage checks on the patched sources of release 1.2, the flow through global placement
with its own checks, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed DEF, the floorplan check, the
reference model's tests and the self-tests of the project's own checks and
of the hand-off checks (each must fail on a broken input) and the check that only `tools/`
names the flow tools, and ends with a line `N passed, M failed`. Each
step's log goes to `build/ci/`, and a failing step's last 200 lines are printed under its line. It
takes about 15 minutes, and the sign-off command's checks of the sources of release 1.2 add about 3.

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement |
| `make bench` | Every testbench run in the simulator |
| `make bench-cases` | The protocol models' counterexamples as directed cases |
| `make final` | Scan stitching, clock tree, routing, change stage and the GDS |
| `make eco1` | Release 1.2: the patches of `eco/eco1/` applied to a copy of the sources, and the ECO stage on the routed database of release 1.1, to GDS |
| `make eco1-equivalence` | The equivalence checker on the ECO netlist against the patched RTL; `make eco1-equivalence-selftest` shows that release 1.1's netlist fails it |
| `make eco1-mutants` | The 12 mutants of the new logic, each planted in a copy of the patched sources and run through the ECO's 12 testbench runs (about 80 minutes) |
| `make check-tool-names` | Fails on any file outside `tools/` that names a flow tool |
| `make handoff` | GDS, LEF abstract, netlist with and without physical-only cells, SPEF per corner, SDC per mode, a Liberty model per corner and the monitor's views, of release 1.2 (`HANDOFF_RELEASE=1.1` for release 1.1's) |
| `make check-handoff` | The abstract against the final DEF and against release 1.1's, each Liberty model against flat timing at SS, TT and FF, the hand-off netlist against the RTL, the netlist for LVS against the hand-off netlist, the final DEF and the sign-off command's netlist |
| `make signoff` | For release 1.1 and then its ECO, release 1.2: the layout to GDS, every check of the sign-off command and `make own-checks`; then `make check-handoff` on release 1.2. With `SIGNOFF_RECORD=1` the runs' figures go to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars (the command takes only one of the two in a run). `make signoff-release-1.1` does the same for release 1.1 alone |
| `make own-checks` | Scan shift, unknowns after reset, SLVT share, utilization, the monitor's distance and drop, clock skew, the feedthrough's stations, one buffer alone on each signal port's net, the monitor keep-out on the routed layout |
| `make hold-cells` | Hold delay cells of the final layout by endpoint class |
| `make timing-classes` | The worst setup and hold path of each class (internal, input, output, the feedthrough's three segments) at SS and FF, on the sign-off parasitics |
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
