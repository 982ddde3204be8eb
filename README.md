# Shinyanga-DDP

Shinyanga-DDP is the receive direct-data-placement engine of one port of a
dual-port 200 GbE iWARP NIC. It takes in-order TCP payload from the offload
engine, decodes the DDP/RDMAP header of each segment, checks it against the
stream, region and page tables, and writes the payload to host memory at its
final address. The block is flat in ASAP7 at 1.0 GHz, with 20 SRAM macros, a
544-bit transmit feedthrough and the thermal monitor as a black box.

![Macros (green), the thermal monitor (yellow), the placement unit's fence (cyan) and the feedthrough band with its stations (magenta), final layout of release 2.0.4](doc/layout_readme.png)

## Status

**Release 2.0.4** is release 2.0.3 with finding F4-2 of
[doc/design_review.rst](doc/design_review.rst) mended by a change of the
architecture, the lane hint. Untagged segments of two and three beats
were taken at 0.71 and 0.82 beats per cycle, because the port learned
an untagged segment's host lane only at its descriptor read and held its
spare write until then. The stream context now keeps the lane of the
descriptor at its ring head (bits 109:104), an untagged segment with `L`
set also reads the next head, and the tracker hints each untagged
segment's lane to the port at cycle 3, where the spare write is given
back (*Shinyanga-DDP specification*, Pipeline). Untagged segments that
get no hint, short messages back to back on one stream among them, are
still taken at 0.71 and 0.82 beats per cycle (finding F5-2, open). The
change was reviewed
from the requirements and the plan alone (findings F5-1 to F5-5). It
keeps release 2.0.3's ports, registers (`ID` still reads 0x44445002),
outline, macros, pins and spare groups. The layout was built again from
synthesis, with the cell density of the macro channels capped at 30%
instead of 40% ([runs/release-2.0.4.rst](runs/release-2.0.4.rst)).

Release 2.0.4 is the layout of commit `846737e`. `make signoff
SIGNOFF_RECORD=1` and then `make handoff` in a fresh clone of that
commit, with `build/` empty and an empty HOME, reusing no stage, both
exited 0 (21:23 to 22:05 on 26 December 2026): SIGNOFF PASS with 29
checks passed, among them `faults` (15 of 15) and `goals` (4 of 4); the
own checks 8 of 8; and the hand-off checks 5 of 5. The run wrote its
figures to `runs/signoff.csv` in commit `b5e415f`, and the figures below
come from it. `make signoff SIGNOFF_RELEASE=1` and then `make handoff`
in a fresh clone of `b5e415f`, run the same way (22:06 to 22:56), both
exited 0: SIGNOFF PASS under the release bars with 30 checks passed,
`record` 37 of 37 against those figures, the own checks 8 of 8 and the
hand-off checks 5 of 5. Both runs built the same final DEF and netlist.

**Release 2.0** (commit `19fd410`) wrote the function of release 1.2
into the RTL: the temperature threshold in `CONTROL` bits 15:4, the
over-temperature bit in `STATUS` bit 2, and the `ID` revision byte from
eight tie cells of its own, so that a later revision can be set in metal
(see [doc/interface.rst](doc/interface.rst)). It keeps release 1.1's
outline (395.712 x 159.840 um), macros and pins, and adds 72 groups of
spare cells over the standard-cell area, 864 cells in all, so that a
later fix can be made in the metal layers alone on the routed database
([doc/floorplan.rst](doc/floorplan.rst), Spare cells). The picture
[doc/spares.png](doc/spares.png) shows the groups (green) in the final
layout of release 2.0.4. Release 2.0 was signed off with the release
bars; [runs/release-2.0.rst](runs/release-2.0.rst) gives its runs,
[runs/release-2.0.1.rst](runs/release-2.0.1.rst) those of release 2.0.1
[runs/release-2.0.2.rst](runs/release-2.0.2.rst) those of release 2.0.2
and [runs/release-2.0.3.rst](runs/release-2.0.3.rst) those of release
2.0.3.

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 2.0.4 | `b5e415f` (layout of `846737e`) | release 2.0.3 with finding F4-2 mended by the lane hint, a change of the architecture | `make signoff SIGNOFF_RELEASE=1`, then `make handoff` |
| 2.0.3 | `6ebf493` (layout of `f0d4672`) | release 2.0.2 with findings F4-1, F4-3 and F4-4 mended in the RTL; open on the beat-rate goal, not signed off | `make signoff`, then `make handoff` |
| 2.0.2 | `4e5e1d7` (layout of `0c09569`) | release 2.0.1 with findings F3-1 to F3-4 mended in the RTL | `make signoff SIGNOFF_RELEASE=1`, then `make handoff` |
| 2.0.1 | `a62a526` (layout of `bed7e54`) | release 2.0 with findings F2-1 to F2-3 mended in the RTL | `make signoff SIGNOFF_RELEASE=1`, then `make handoff` |
| 2.0 | `19fd410` | ECO 1 in the RTL, 72 spare groups, release 1.1's outline | `make signoff SIGNOFF_RELEASE=1`, then `make handoff` |
| 1.2 | `ff4caea` | the threshold as a functional ECO (118 cells) on release 1.1's routed database | `make signoff SIGNOFF_RELEASE=1` (both layouts, the ECO's is `make eco1`), then `make handoff` |
| 1.1 | `592c605` | release 1.0's RTL with a buffer on every signal port | `make signoff SIGNOFF_RELEASE=1`, then `make handoff` |
| 1.0 | `8ec8870` | the first signed-off layout; its Liberty models fail `make check-liberty` on a few pessimistic arcs, so its `make signoff` exits 1 | `make signoff SIGNOFF_RELEASE=1`, then `make handoff` |

Each release is rebuilt from its own commit in a fresh clone, for
example `git clone <this repository> ddp-1.2 && cd ddp-1.2 && git
checkout ff4caea && make signoff SIGNOFF_RELEASE=1 && make handoff`. The
release bars compare the run with the record that the commit holds in
`runs/signoff.csv`.

What is closed in release 2.0.4:

- Untagged segments of two to five beats that need one write per beat,
  sent back to back on eight streams, are taken at 1.0 beats per cycle,
  as tagged ones are (`+test=workload`, goal `bench_rx_beats_per_cycle`
  1.0). The lane hint is exact while software keeps to the ring rules:
  the pipeline model checks that a known hint always equals the lane of
  the descriptor that the segment reads, over every order of two
  segments, a context access and posts (`make model`), and its three
  broken variants fail. The main testbench judges the context's lane
  fields at every context read, and its untagged run sends misaligned,
  mixed, late-posted and just-written cases against the hint. Three
  planted faults of the hint (m13 to m15) are caught by that run.
- The first write comes at most 14 cycles after the first beat in every
  testbench run and in every set of the front-end bench (`make
  check-admission`), with the tracker's hint modelled and a quarter of
  the random lanes left unknown.
- Release 2.0.3's closures hold: findings F4-1, F4-3 and F4-4
  (`+test=short`, `+test=errors`, `make check-admission`), the monitor
  controls after any reset, segments that need no completion placed
  while five completions wait, and a context access that takes its slot
  after the arriving segment's last beat.
- The threshold logic is ordinary RTL in `rtl/ddp_ahb.sv`, proved equal
  to release 1.2's patched RTL by the equivalence checker, and tested by
  the main testbench (`+test=threshold`). Its 12 mutants are planted
  faults of the sign-off configuration, each caught by the threshold run.
- The outline is held in the flow settings rather than derived, and the
  abstract's outline and pins equal release 1.1's row for row
  (`check-abstract-release` against
  [views/release-1.1_abstract_pins.tsv](views/release-1.1_abstract_pins.tsv)).
- The spare cells: 72 groups of two INVx2, BUFx2, two NAND2x2, two
  NOR2x2, AOI22x1, OAI22x1, XOR2x2, an SDFHx1 on a `clk` leaf and a
  chain, and a tie-low cell, fixed and do-not-touch, with every free site
  within 30 um of a group (`make check-spares`, worst site 29.916 um).
- The eight tie cells of `ID`'s revision byte are in place and
  do-not-touch.

What is open in release 2.0.4:

- Short untagged segments get no hint, and are taken as before at 0.71
  and 0.82 beats per cycle for two and three beats, when they come less
  than seven cycles apart on one stream, after a tagged segment that
  copied an unknown lane, after a context write, or when the next
  descriptor was not posted when the segment before read the ring head
  (always so in a ring of one descriptor). Back to back on one stream,
  two- and three-beat messages run at 0.7143 and 0.8182 beats per cycle
  (`+test=untagged`, figures `single_stream_untagged_short2` and `3`),
  below the requirements' one beat per cycle for that traffic (finding
  F5-2). The specification states each case. A fix needs the lanes of
  several descriptors ahead in the context and a way to pass them to the
  younger slots of the stream, which this release does not make.
- A first beat taken 1 to 4 cycles after a stretch of `wr_ready` or
  `cpl_ready` low can be written 15 cycles after it, one over the limit,
  while the output stage or the completion queue drains (finding F4-5).
  The front-end bench reported 5 such residual misses in 160,000
  backlog lists on release 2.0.3; the lists of release 2.0.4's bench are
  drawn differently and showed none, which does not mean it is mended.
- No top was routed against the abstract, and no metal-only fix was
  tried on the database.

The RTL was frozen at commit `0833dbd`, and four changes followed, each
with a reason from a report or a failing test: the reset synchronizers'
test bypass and the decision queue's form (commit `26e285b`), the AHB
context access arbitration (commit `65ad483`, finding R3-1), and the
transmit stations, which carry the bus inverted between them (commit
`46b4f64`, finding R3-2 in [doc/design_review.rst](doc/design_review.rst)).
Release 2.0 moves the freeze to commit `33756c2`, which writes ECO 1 into
the RTL, because a full-layer base should carry its function as source,
and the ECO's patches, gates and 20-cell word decode would otherwise stay
a separate build that no later release could take further. Release
2.0.1 changes the RTL after that freeze for findings F2-1 to F2-3
(commits `16b1dcf` and `b0d15b0`), release 2.0.2 for findings F3-1
to F3-4 (commits `ff0f94d`, `c77fb8e` and `7be5a23`), and release 2.0.3
for findings F4-1, F4-3 and F4-4 (commits `ed8bfa7`, `cc0c28a`,
`d7908b7`, `bc1e439`, `b788f91`, `d3be898` and `33af2e9`), each with a
test that failed before. Release 2.0.4 changes the architecture for
finding F4-2 (commits `bd27799` and `2625f04`), after the plan review
that the requirements ask for.

| Target | Limit | Measured in release 2.0.4 (recording run, fresh clone of `846737e`) | Verdict |
|---|---|---|---|
| Setup, `func` and `shift`, SS, TT and FF, 5% OCV, 30 ps uncertainty, extracted | slack >= 0 | +41.2 ps (func, SS, `u_align.give_back_last[1]` into `u_align.rx_ready`; +64.6 ps in release 2.0.3) | pass |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +8.0 ps (func, FF, `u_untagged.descriptor_address[1]` into the scan input of `u_untagged.table_rdata[0]`) | pass |
| Clocks | `clk` 1.0 GHz; `hclk` 400 MHz and `sensor_clk` 50 MHz, asynchronous | timed in both modes at each corner; 9 of 9 crossing items | pass |
| Scan shift | 100 MHz, 8 chains | chains of 1,088 and 2,069 to 2,074 flops, the 72 spare flops among them on chains 1, 3, 4, 5 and 7, shifted at 10 ns in simulation of the final netlist (`make check-scan`); shift mode timed at 10 ns | pass |
| Port budgets | inputs 450, 400, 500 and 1,250 ps; outputs 500, 400, 500 and 1,250 ps | in `constraints/`, held to the specification by the `sdc` check | pass |
| Pin edges | receive and receive-post north, placement south, completion and `ft_out` east, `ft_in` and AHB west | every port on its edge; the abstract's outline and pins equal release 1.1's (`make check-abstract-release`) | pass |
| Outline | 5:2, wide side east-west; die at most 63,251 um2 | 395.712 x 159.840 um, 63,250.6 um2, held in the flow settings | pass |
| Utilization | 48% at the start | 47.76% at the floorplan, 47.95% with the spare cells, 51.0% routed | pass |
| Routing layers | signals on M1 to M7, M8 and M9 for supply | signal wires on M1 to M7 only; M8 and M9 hold the supply mesh | pass |
| Static drop, VDD and VSS | 3% (21 mV) | 1.40% VDD (9.8 mV, at a staging register file), 1.53% VSS (10.7 mV) | pass |
| Static drop at the monitor's supply pins | 2% (14 mV) | 1.33 mV VDD, 1.50 mV VSS (own check) | pass |
| Monitor to `u_placement` cell centroid | <= 30 um | 7.0 um (own check) | pass |
| Monitor keep-out | no routing over it on M1 to M5, 2 um halo | clear apart from the stubs to its own pins (`make check-keepout`) | pass |
| Transmit feedthrough | two stations, exactly two cycles, no logic, own chain | all 544 bits pass two flops on chain 0 with buffers alone (`make check-feedthrough`); every run checks `ft_out` two cycles after `ft_in` | pass |
| SLVT share of cells | <= 35% | 6.2%, 4,310 of 69,539 (own check) | pass |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over, every mode and corner; one buffer alone on every signal port's net (`make check-ports`) | pass |
| Clock tree | 60 ps clock slew at TT; port-register skew 50 ps | clock slew 48.9 ps at TT; port-register skew 41.1, 39.9 and 39.7 ps at SS, TT and FF; `clk` insertion 231.9 to 289.6 ps, 57.7 ps spread, 248.5 ps mean over 15,141 registers at SS (own check) | pass |
| Spare cells | 72 groups, every site within 30 um | 864 cells, 117.6 um2, fixed; worst site 29.916 um from a group (`make check-spares`) | pass |
| Router rules, DRC, LVS | none | 0 router markers, DRC and LVS pass | pass |
| Equivalence, RTL against the final netlist, gate-level simulation |  | pass | pass |
| Receive beats per cycle (goal `bench_rx_beats_per_cycle`) | >= 1.0 | 1.0 on long segments and on tagged and untagged segments of two to five beats that need one write per beat, on eight streams (`+test=workload`); untagged two- and three-beat messages back to back on one stream 0.7143 and 0.8182, reported (`+test=untagged`, finding F5-2) | pass |
| Cycles per one-beat segment | <= 2.0 | 2.0 (`+test=short`) | pass |
| First input beat to first write | <= 14 cycles | 14 over one-beat segments behind short ones, in the burst case and behind a paused segment's backlog (`+test=short`, and the bursts that end `+test=workload`), 14 in the lane-hint cases (`+test=untagged`), 11 on the paused segments past `rx_length` (`+test=errors`), 13 unaligned; every run judges it, also near table commands; `make check-admission` 14 over every set at 8 jobs, with no residual miss (CI on `2fe3ab5`) | pass; residual misses open (finding F4-5) |
| Stream match across the in-flight slots | all 16 slots in one cycle | match at cycle 1 over every slot (`+test=untagged`, `+test=short`) | pass |
| AHB table and context access | 40 and 64 cycles | 15 and 26 cycles at seed 1 | pass |
| Coverage, mutants, planted faults | 90%; 26 of 30 and 14 of 20 | 99.8% of lines and of branches; 29 of 30 and 19 of 20, also by the main testbench alone, which is what binds at a release; the 12 faults of the threshold logic and the 3 of the lane hint all caught | pass |
| Cells after synthesis | about 50,000 | 51,071 at `SLOTS` = 16 (the sign-off command counts 50,960 logic and register cells) | reported |
| Hold delay cells | about 2,000 planned | 4,641, of which 2,826 on input ports (1,634 on `ft_in`), 986 on scan links and 824 between registers (4,140 in release 2.0.3) | reported |
| Power on the workload |  | 172.9 mW over the workload run's long segments (172.6 mW in release 2.0.3) | reported |
| Hand-off views | GDS, netlists, abstract, Liberty, SPEF, SDC, monitor views, note | written by `make handoff`; `make check-handoff` 5 of 5: abstract against the final DEF and equal to release 1.1's pin table, Liberty within 1.17, 0.86 and 0.74 ps of flat timing over 8,310 arcs at each corner, hand-off netlist equal to the RTL, netlist for LVS equal to the DEF | pass |

## Known weaknesses

These pass the checks but fall short of the plan, or rest on an assumption.

- A fix through a spare group costs more than the plan priced. With
  30 um legs on M2 to M4, one x2 spare gate between a driver and its load
  costs 99 to 139 ps at SS, and 54 to 96 ps with 15 um legs (the
  floorplan document's fix-cost table, `scripts/fix_cost.py`), against a
  worst setup slack of +41.2 ps. A fix on the slowest paths needs a group
  near both ends or an all-layer change.
- The spare flops sit on `clk` leaves that the clock stage balances, as
  the plan asks, and the tree grows to reach them in corners where no
  register sat. Against a trial of the same code without the spare flops,
  they cost about 29 ps of `clk` insertion, 11 ps of spread and 236 hold
  buffers at the layout tool's estimate (see
  [runs/release-2.0.rst](runs/release-2.0.rst)). Against release 1.2 the
  port-register skew went from 12 to 41 ps in release 2.0.4 (22 ps in
  releases 2.0.3 and 2.0.2, 26 ps in release 2.0.1 and 29 ps in release
  2.0, limit 50) and the clock slew at TT from 31.3 to 48.9 ps (37.6,
  38.1, 36.0 and 42.5 ps, limit 60). The `clk` spread grew from 42.7 to
  57.7 ps in release 2.0.4, whose placement differs from release 2.0.3's
  by the lower channel density, and the cause was not traced further.
- The flow adds 4,641 hold delay cells against a plan of about 2,000.
  2,826 sit on input ports, which have a minimum input delay of 0 at the
  mean clock arrival (1,634 of them on `ft_in`), and 986 on scan links,
  nearly all between flops of the free branches on different leaves.
- The worst site lies 29.916 um from a group, 0.084 um inside the reach.
  A group moved by two sites more would break it, which `make
  check-spares` would then report.
- The spare cells' do-not-touch flag lives in the layout database, which
  the DEF does not carry, so no check reads it; `make check-spares`
  holds their FIXED status and their nets instead. It checks that each
  spare flop's neighbours in its chain are `clk` flops, not that the
  whole chain is on `clk`, because chain 6 carries the `hclk` and
  `sensor_clk` flops behind lockup latches. It requires each ID tie cell
  to have a load in `u_ahb`, and does not fail on a load elsewhere.
- The 12 planted faults of the threshold logic are patches with a few
  lines of the RTL around each change. An edit near those lines stops a
  patch from applying, and the `faults` check then fails until the patch
  is written again. No fault changes the tie-cell wrapper itself; `m08`
  reaches the tie cells through the ID constant. The `faults` check
  copies the project with its `build/` link for each fault.
- `runs/signoff.csv` keeps the rows of release 1.2's level
  `shinyanga_ddp_eco1`, which no configuration reads any longer.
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
- The port admits a first beat by a count of the beats already taken.
  Its 14-cycle bound is checked by the front-end bench (`make
  check-admission`), not proved. That bench takes the tracker as a fixed
  7-cycle decision, with the lane hint a cycle after each header as the
  bench gives it, so slot and table-access stalls and the hint's own
  rules are covered only by the main testbench and the pipeline model. Over every list of up to five segments from reset
  in three sets of classes, every list of four with pauses inside
  segments, 1.9 million random lists with and without pauses and
  backlogs, and 80 streams of 2,000 segments, the first write comes at
  14 cycles, the limit, on the worst bursts.
- A first beat taken 1 to 4 cycles after a stretch of `wr_ready` or
  `cpl_ready` low can be written after 15 cycles (finding F4-5, 5 of the
  bench's 160,000 backlog lists on release 2.0.3; the lists of release
  2.0.4's bench are drawn differently and none showed it). The count does not follow the
  completion queue's drain, and `wr_ready` is kept off the port's
  decision. The bench reports these as residual misses and fails on any
  miss more than 8 cycles after backpressure or more than 2 cycles late,
  so a fault that made only such misses would pass it.
- The lane hint rests on a rule for software: a posted descriptor is not
  written again before the message that takes it completes. If it is,
  the admission count runs a write short, a later first write can come a
  cycle late, and in a testbench run with a broken hint that was wrong
  for every segment, completions came out of order, because the queues
  behind placement are sized by the count. The interface states the rule
  (finding F5-4). No check of the engine can enforce it.
- A tagged segment or context read that copies a stream's context while
  an untagged segment ahead of it has not passed its final stage writes
  the lane back as unknown, so the stream's next untagged segment is
  taken without a hint. A broadcast of the lane to the younger slots of
  the stream would remove this case (finding F5-2).
- The context's bits 109:104 read back as the engine left them, where
  releases 2.0 to 2.0.3 returned what was written, under the same `ID`
  (finding F5-3).
- The layout's setup slack moves by tens of picoseconds between builds of
  nearly the same RTL, because synthesis and placement change with every
  edit: the flow's own final timing of builds r35-1 to r35-6 ranged from
  -74 to +57 ps, and the lane-hint builds r42-1 to r42-3 went from
  -52 ps routed to a route that did not close and to +32 ps
  (`runs/runs.csv`). Closure rests on the build of `846737e`, and an RTL
  change must be timed again from synthesis.
- A comment above placement's mismatch hold still says that the last
  write waits for the end; the comment below it gives the exception for
  beats past `rx_length`. It was left as it is, because the recorded
  layout is built from that text.
- The worst setup path runs from the aligner's two-bit give-back of
  spare writes, which the lane hint added, into `rx_ready`, +41.2 ps at
  SS.
- In the four-state simulator (`make bench-four-state`), the errors run
  stops at core cycle 3122 on release 2.0.4's RTL (3333 on releases 2.0.2
  and 2.0.3): a core handshake output is unknown after the core reset.
  The other 11 four-state runs pass. The two-state runs, the gate-level
  simulation of the sign-off command and `make check-reset-x` pass, and
  the cause was not traced.
- Two mutants of the present draw survive both testbenches, one in the
  draw over all modules and one in control logic, and a third survived
  in release 2.0's draw. The testbench notes give the reason that no
  check the specification allows can see them.
- The layout tool times the inputs of a gate that carry one signal as
  switching together, and OpenSTA times each on its own. On AO32 inputs
  the two differ by up to 15 ps, which may also sway the tool's hold
  repair. The hand-off models are written with inputs timed one by one.
- The testbenches repeat their port lists, and the front-end bench
  repeats the top's instances of the aligner, placement and completion
  and the tracker's few lines that form the lane hint; they are left as
  they are.
  The LEF readers of `scripts/check_lvs_netlist.py`,
  `scripts/hold_cells.py`, `scripts/layout_targets.py` and
  `scripts/check_spares.py` share their parsing loop, each keeping other
  facts of a site, macro or pin, and the self-tests build their broken
  copies in runs of similar `sed` lines.
- `scripts/layout_views.tcl` repeats the LEF reading of `flow/load.tcl`,
  which also sources the layout tool's own settings that OpenROAD does
  not take.
- The path-class report (`make timing-classes`) reads the netlist in
  OpenSTA, where the macros' clock pins enter the mean arrival that the
  port budgets count from, so its port paths at SS lie about 1 ps from
  the sign-off command's. It was not run on releases 2.0 to 2.0.3.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage, mutant and planted-fault checks,
the flow through global placement with its own checks (the spare groups
among them), equivalence of the placed netlist with the RTL, the sign-off
command's early checks on the placed DEF, the reference model's tests, the monitor
control crossing check (`make check-crossing`), the front-end bench (`make check-admission`), the self-tests of the project's own checks and of the hand-off checks
(each must fail on a broken input) and the check that only `tools/` names
the flow tools, and ends with a line `N passed, M failed`. Each step's log
goes to `build/ci/`, and a failing step's last 200 lines are printed under
its line. It took 886 s on a clean clone of `2fe3ab5` with an empty
HOME (10 passed, 0 failed); the front-end bench step passed every one of
its 71 runs with no residual miss.

| Target | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid, spare cells, scan swap, global and detailed placement |
| `make spares` | Synthesis, floorplan and the spare stage alone |
| `make bench` | Every testbench run in the simulator |
| `make bench-cases` | The protocol models' counterexamples as directed cases |
| `make check-crossing` | `CONTROL` bits 2:0 into the monitor, each synchronizer bit resolving a cycle late at random, in the four-state simulator |
| `make check-admission` | The front-end bench of `model/admission`: the first-write bound over directed, exhaustive, random and stream lists of segments, with source pauses and backlogs, the receive rates and backpressure, about four minutes on eight cores |
| `make final` | Scan stitching, clock tree, routing, change stage and the GDS |
| `make check-tool-names` | Fails on any file outside `tools/` that names a flow tool |
| `make handoff` | GDS, LEF abstract, netlist with and without physical-only cells, SPEF per corner, SDC per mode, a Liberty model per corner and the monitor's views |
| `make check-handoff` | The abstract against the final DEF and against the committed pin table of release 1.1's abstract, each Liberty model against flat timing at SS, TT and FF, the hand-off netlist against the RTL, the netlist for LVS against the hand-off netlist, the final DEF and the sign-off command's netlist |
| `make signoff` | The layout to GDS, every check of the sign-off command, `make own-checks`, `make handoff` and `make check-handoff`. With `SIGNOFF_RECORD=1` the run's figures go to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars (the command takes only one of the two in a run) |
| `make own-checks` | Scan shift, unknowns after reset, SLVT share, utilization, the monitor's distance and drop, clock skew, the feedthrough's stations, one buffer alone on each signal port's net, the monitor keep-out on the routed layout, and the spare cells (`check-spares`) |
| `make hold-cells` | Hold delay cells of the final layout by endpoint class |
| `make timing-classes` | The worst setup and hold path of each class (internal, input, output, the feedthrough's three segments) at SS and FF, on the sign-off parasitics |
| `make readme-image` | The README picture from the final layout |
| `make spares-image` | The spare groups highlighted in the final layout |
| `make model` | The protocol models (outside CI; needs Debian's `rumur` package) |
| `make ci` | The CI checks listed above |

Release 1.2's ECO build (`make eco1`, `make eco1-equivalence`, `make
eco1-mutants`) and release 1.1's own sign-off target are in their own
commits (see the table of releases above).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Formats, checks, pipeline, memories, clocks |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, ordering and resets, as seen from outside |
| [doc/floorplan.rst](doc/floorplan.rst) | Floorplan, power grid, clock structure and scan as built |
| [doc/integration.rst](doc/integration.rst) | Integration notes and the hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the runs that cover them |
| [doc/models.rst](doc/models.rst) | The protocol models, the reference model and the front-end bench |
| [runs/](runs/) | The table of flow runs and a record of each run that decided something |
