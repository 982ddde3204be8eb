run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,change
place-01,place,-124.0,-2227.4,-6.1,,,31298,first placement; fence holds the placement unit's registers only
place-02,place,-1198.4,-264290.7,-5.9,,,31363,cells named by unit; fence over the whole centre column under the band
place-03,place,-221.0,-5224.3,-5.8,,,31369,repair keeps the repeaters of long nets
place-04,place,-62.6,-130.2,-6.1,,,31387,fence only below the staging macros
place-05,place,43.5,0.0,-5.7,,,31474,RTL update (55445 cells); trial route: 44282 crowded places
place-06,place,61.2,0.0,-5.6,461,,31480,M5 straps clear of SRAM pin edges; trial route: 39033
place-07,place,46.3,0.0,-5.8,0,,31465,cell density in the SRAM channels capped at 40%; trial route: 5974
place-08,place,5.2,0.0,-8.1,0,,31488,placement density 0.55; trial route: 0
place-09,place,44.9,0.0,-6.5,0,,31534,RTL update (55934 cells); trial route: routes
place-10,place,32.3,0.0,-9.3,0,,30657,RTL at SLOTS = 8 (50870 cells)
route-01,global route (fill failed),-387.3,-12842.5,18.3,0,,31428,scan chains and clock tree; eight SRAMs hung on the hclk and sensor_clk trees; no fill cell for SLVT rows
route-02,detailed route (stopped),-455.1,-10493.7,-14.2,0,2252,31362,SRAM taps on clk alone; write ports' cells left in the wing channels; stopped at iteration 6
place-11,place,99.2,0.0,-6.8,0,,30324,RTL update (46576 cells); the write ports' cells fenced with the placement unit
route-03,detailed route (stopped),-5.4,-21.1,6.6,0,13281,31129,timing-driven tree skewed clk by 78 ps; stopped at iteration 4
route-04,detailed route,-57.8,-190.1,2.4,0,845,,balanced tree (-no_timing); router stops at fixed shapes
route-05,detailed route,3.5,0.0,-3.7,0,817,,trial build: staging channels capped at 40% density
place-12,place,35.9,0.0,-9.3,0,,31111,RTL update (50548 cells; clock gates; SLOTS = 16)
route-06,detailed route,-23.3,-23.3,5.1,0,886,31806,sign-off subset run on it: func slack passes at every corner
place-13,place,-97.6,-45162.8,-6.9,0,,31144,RTL update (50896 cells)
route-07,detailed route,-138.4,-86183.8,6.1,0,866,32052,8017 hold buffers in two repairs; routed -155.1 ps on global-route estimates
place-14,place,44.8,0.0,-6.8,0,,31115,RTL of 50856 cells (working tree with three edited RTL files); repair at high effort
route-08,detailed route,-57.5,-136.5,7.0,0,830,32137,3559 hold buffers after the tree and 3632 at global route
eco-01,engineering change,-4.5,-4.5,-9.6,0,322,32174,365 input port buffers; second detailed route; timing on placement estimates (extraction refused the shorts)
route-09,engineering change,-8.2,-8.2,6.0,0,465,,trial build: constraints read on estimated wires and again after global route; hold TNS at global route -993 ps in place of -15443
eco-01 sign-off,sign-off subset,36.6,0.0,-13.1,0,322,,extracted by the sign-off command; slack electrical clocks routing fail; placement macros grid pass
release-01,sign-off,7.9,0.0,1.2,0,441,31963,whole sign-off run on RTL 0833dbd: setup and hold met at every mode and corner; IR 9.1%; 441 router markers; see release-01-first-signoff.rst
grid-trial,power grid trial,,,,,,,the release-01 layout with its grid rebuilt; own drop analysis 15.3% as built; 4.3% with M7 straps; 2.5% with the register file grid as well
release-02a,sign-off,38.1,0.0,3.6,0,0,31897,whole run at commit 9043e29: IR 3.03% under the receive pins; slew 34 pins; crossings capture before a lockup; router DRC LVS clean; port skew 24 ps; see release-02-closure.rst
check-02b,sign-off subset,,,,,,,crossings electrical ir on the layout of 397b438: crossings 9 of 9; slew clean; IR 1.76% VDD 1.91% VSS; clock check stopped unfinished
release-02,sign-off,,,-1.7,0,0,,make signoff SIGNOFF_RECORD=1 in a fresh clone of 397b438; 21 checks passed; hold -1.7 ps at FF on one scan link between gated branches; stopped after 22 checks
release-03,sign-off,45.8,0.0,4.2,0,0,31986,make signoff SIGNOFF_RECORD=1 in the same clone at 756fc83 (change stage and GDS rebuilt): SIGNOFF PASS; IR 1.76% VDD 1.91% VSS; port skew 19.8 ps; own checks pass; figures in runs/signoff.csv
station-01,sign-off subset,12.5,0.0,5.0,,,31826,make final on 46b4f64 (stations give their output inverted); slack and electrical: 543 ft_out ports without a buffer; 487 feedthrough bits with repair inverter pairs; see closure-04-stations-hold.rst
trial-scan,route,22.9,0.0,7.6,0,0,31743,from the scan stage with each clock gate's flops in one stretch of its chain; 4843 hold cells against 6733; flow's own timing
cand1,sign-off subset,41.8,0.0,7.1,0,0,31805,make final on 50c1418 with the 0.1 um register file clearance; 21 checks passed; clock slew 64.5 ps at TT on 28 pins; signal slew 17 pins at SS; 4777 hold cells
trial-slew,sign-off subset,,,,,0,,routing and change stages of cand1 with slew repair on the test controls and a 30% margin; 3 pins 2 ps over the slew limit at SS
release-04,sign-off,19.5,0.0,7.1,0,0,31850,make signoff SIGNOFF_RECORD=1 in a fresh clone of 8f43d28 from synthesis: SIGNOFF FAIL on clock slew at TT (64.9 ps at 18 pins behind the decision-queue gates); 27 passed; IR 1.80% VDD 2.05% VSS; port skew 21.5 ps; 5554 hold cells; own checks 6 of 6; see release-04.rst
trial-cfb,route,27.6,0.0,6.5,0,0,31874,from the scan database of release-04 with the placement unit's clock-tree buffers fenced at their loads (231); 1904 hold cells at global route against 2456; flow's own timing after the change stage
release-1.0,sign-off,34.2,0.0,6.9,0,0,31874,record: make final and signoff --record in a fresh clone of fef1c84 (SIGNOFF PASS; 28 passed); release: make signoff SIGNOFF_RELEASE=1 in a fresh clone of 8ec8870 (SIGNOFF PASS; 29 passed); make signoff SIGNOFF_RECORD=1 again in a fresh clone of 8ec8870 (SIGNOFF PASS; same record); clock slew 26.3 ps at TT; IR 1.41% VDD 1.54% VSS; 5194 hold cells; own checks 6 of 6; see release-1.0.rst
port-loads-1,change stage,29.4,0.0,6.5,0,0,,change stage on the routed layout of release 1.0 with the block's own loads of 769 shared output nets moved behind a buffer; Liberty check: every setup arc within 0.71 ps at SS; scan_out[0] clock-to-output still 145.6 ps over; flow's own timing
port-loads-2,change stage,,,,,12104,,change stage on the routed layout of release 1.0 with a buffer of its own at each of 769 shared output ports; 776 cells moved up to 96.7 um and the router left 12104 violations; extraction refused the layout
t11,change stage,39.8,0.0,8.1,0,3,31839,port buffers at every pin before global placement (2136 with the 21 unread AHB inputs); the ft_in and ft_out buffers outside the stations' fences were pushed to the west fence's inner edge and the router left 3 shorts there; extraction refused the layout; flow's own timing on placement estimates
t13,change stage,68.3,0.0,7.7,0,0,31862,as t11 with the ft_in and ft_out buffers in the stations' fences and no buffer on the 21 unread inputs (2115 port buffers); 3932 hold cells; check-ports and check-lvs-netlist pass; check-liberty passes at SS TT and FF (8310 arcs each; none over 5 ps); flow's own timing after the change stage
release-1.1,sign-off,73.3,0.0,7.6,0,0,31862,record: make signoff SIGNOFF_RECORD=1 in a fresh clone of 873736f (SIGNOFF PASS; 28 passed); release: make signoff SIGNOFF_RELEASE=1 in a fresh clone of 592c605 (SIGNOFF PASS; 29 passed); both make signoff exit 0; own checks 7 of 7; hand-off checks 4 of 4; every port buffered at its pin before global placement; 3932 hold cells; clock slew 31.3 ps at TT; see release-1.1.rst
eco1-01,ECO stage,72.9,0.0,7.6,0,0,31876,ECO 1 on release 1.1's routed database: 118 cells added and 274 nets rerouted (sign-off frozen check) with 0 moved or removed; new paths +353.2 ps setup at SS and +23.2 ps hold at FF with no hold cell; sign-off groups logic timing layout decks: 22 passed; ECO netlist proved equal to the patched RTL; see eco1-01.rst
release-1.2-record,sign-off,72.9,0.0,7.6,0,0,31876,record: make final then make signoff SIGNOFF_RECORD=1 in a fresh clone of 590f77a; SIGNOFF PASS shinyanga_ddp (28 passed) and SIGNOFF PASS shinyanga_ddp_eco1 (29 passed); frozen: 118 cells added 0 removed 0 resized 0 moved 274 nets rerouted; ECO netlist equal to the patched RTL; release 1.1 final DEF identical to its release runs; ECO hand-off checks 5 of 5 (the last three rerun in the same clone after the session ended); see release-1.2.rst
release-1.2,sign-off,72.9,0.0,7.6,0,0,31876,release: make signoff SIGNOFF_RELEASE=1 then make handoff in a fresh clone of ff4caea; both exit 0; SIGNOFF PASS shinyanga_ddp (29 passed) and SIGNOFF PASS shinyanga_ddp_eco1 (30 passed; record 22 of 22 at each level); own checks 7 of 7 on each layout; ECO hand-off checks 5 of 5; both final DEFs identical to the recording run; see release-1.2.rst
release-1.2-record-2,sign-off,72.9,0.0,7.6,0,0,31876,second record: make signoff SIGNOFF_RECORD=1 then make handoff in a fresh clone of e73929d after the release run; both exit 0; SIGNOFF PASS shinyanga_ddp (28 passed) and SIGNOFF PASS shinyanga_ddp_eco1 (29 passed); record unchanged byte for byte; own checks 7 of 7 on each layout; ECO hand-off checks 5 of 5; both final DEFs identical to the other runs; see release-1.2.rst
spares-01,cts,46.0,0.0,4.7,,,31732,trial: spare stage on the RTL of release 1.1 with the groups at the nearest free window; layout tool's timing after the clock stage; clk spread 39.4 ps at slow against 29.8 in release 1.1; a site beside the third north-west macro 31.3 um from every group, so the stage now moves groups toward sites that no other group reaches
spares-01,route,43.8,0.0,7.3,0,0,31970,the same trial after global route and repair; 0 router violations
spares-02,cts,55.6,0.0,5.3,,,31713,trial: release 2.0's code with the spare flops taken out of the groups; clk insertion 294.4 ps mean and 49.4 ps spread at slow against 323.3 and 60.2 with them in the recording run of release 2.0; 1394 hold buffers against 1630
release-2.0-record-1,sign-off,62.0,0.0,8.0,0,0,32025,first record: make signoff SIGNOFF_RECORD=1 then make handoff in a fresh clone of e3f23d4; SIGNOFF PASS (29 passed); own checks 8 of 8; hand-off checks 4 of 5: check-liberty's flat timing stopped on an unclocked path end from rst_n; make signoff exited 2; see release-2.0.rst
release-2.0-record,sign-off,62.0,0.0,8.0,0,0,32025,record: make signoff SIGNOFF_RECORD=1 then make handoff in a fresh clone of feccf8d; both exit 0; SIGNOFF PASS (29 passed, faults 12 of 12); own checks 8 of 8 with check-spares; hand-off checks 5 of 5, Liberty within 1.10 0.95 0.59 ps; final DEF equal to the first record's; see release-2.0.rst
release-2.0,sign-off,62.0,0.0,8.0,0,0,32025,release: make signoff SIGNOFF_RELEASE=1 then make handoff in a fresh clone of 19fd410; both exit 0; SIGNOFF PASS (30 passed; record 22 of 22; faults 12 of 12); own checks 8 of 8; hand-off checks 5 of 5; final DEF and netlist identical to the recording runs'; see release-2.0.rst
fix-01,final,23.2,0.0,7.3,0,0,32046,trial of the mended RTL (context slot after the arriving segment; first beats admitted by a model of the beats taken; monitor controls held with a toggle); worst setup path rx_offset into u_align.rx_ready at +17.7 ps after route
fix-02,final,14.4,0.0,8.3,0,0,32023,trial: the model's next state worked out for each kind of beat and chosen by the port's beat; rx_first into u_align.place_ahead -10.6 ps after the tree and decision_payload_offset into rx_ready +2.9 ps; worst after route descriptor_address into decision_address +2.5 ps
fix-03,final,44.6,0.0,8.1,0,0,32125,trial: the model's last step taken from registers and the refund a cycle later, so the port inputs reach only the choice among candidates; worst at placement an SRAM path into u_tagged.below_base; the model's paths at +29.7 ps or more
release-2.0.1-record,sign-off,53.2,0.0,7.4,0,0,32125,record: make signoff SIGNOFF_RECORD=1 then make handoff in a fresh clone of bed7e54; both exit 0; SIGNOFF PASS (29 passed; faults 12 of 12); own checks 8 of 8; hand-off checks 5 of 5, Liberty within 0.99 0.89 0.63 ps; final DEF equal to trial fix-03; see release-2.0.1.rst
release-2.0.1,sign-off,53.2,0.0,7.4,0,0,32125,release: make signoff SIGNOFF_RELEASE=1 then make handoff in a fresh clone of a62a526; both exit 0; SIGNOFF PASS (30 passed; record 23 of 23; faults 12 of 12); own checks 8 of 8; hand-off checks 5 of 5; final DEF and netlist identical to the recording run; see release-2.0.1.rst
fix-04,final,43.4,0.0,7.4,0,0,32043,trial of release 2.0.2's first RTL (admission by the model alone; tagged lanes at the port; refunds kept once a start is bound; hold only while a present segment is held; mismatch applied at the decision behind a starting segment); before the tagged header at byte 15 to 18 and the late mismatch cut were mended
release-2.0.2-record,sign-off,57.8,0.0,7.5,0,0,32089,record: make signoff SIGNOFF_RECORD=1 then make handoff in a fresh clone of 0c09569; both exit 0; SIGNOFF PASS (29 passed; faults 12 of 12); own checks 8 of 8; hand-off checks 5 of 5, Liberty within 1.03 0.80 0.54 ps; final DEF equal to the runs from fcaa76a and 8cb7b0d; see release-2.0.2.rst
release-2.0.2,sign-off,57.8,0.0,7.5,0,0,32089,release: make signoff SIGNOFF_RELEASE=1 then make handoff in a fresh clone of 4e5e1d7; both exit 0; SIGNOFF PASS (30 passed; record 32 of 32; faults 12 of 12); own checks 8 of 8; hand-off checks 5 of 5; final DEF and netlist identical to the recording run; see release-2.0.2.rst
r35-1,final,5.9,0.0,7.5,0,0,32139,build r35 of release 2.0.3's first RTL (spare write kept across pauses; last write after a beat staged past its reads); flow's own final timing; sign-off timing check: slack 36 of 36 but electrical failed on 3 pins over the slew limit at SS (429 ps on a 150 um AHB read-data net detoured into a macro channel)
eco_try2,final,-19.2,-19.2,7.5,0,0,32146,change stage of r35-1's routed layout with repeated slew repair on extracted routes: slew met after two passes; a slew buffer cost 24 ps on the untagged address into the tracker; trial only
r35-3,final,34.1,0.0,7.5,0,0,32155,build r35 with the hold margin of the admission count (F4-4); sign-off timing check: electrical 13 of 13 and slack 36 of 36
r35-5,final,-74.2,,,0,0,,build r35 with the length flag and the write owed to the next beat and wr_ready in the admission margin; placement -85.1 ps (SRAM read into a 48-bit compare) and -24 ps on wr_ready and rx_offset port paths; route -56.1 ps with 30 pins over the slew limit; the change stage's three passes did not converge
eco_try5,final,-31.4,-66.2,8.0,0,0,32160,change stage of r35-5's routed layout with setup repair allowed to resize: -121.4 then -31.1 ps with 5 pins over the slew limit after three passes; trial only
r35-6,final,57.4,0.0,7.0,0,0,32219,build r35 with wr_ready kept off the admission decision: placement +18.0 ps; routed +57.6 ps with no slew misses; change stage ran the hold repair only (245 cells); sign-off timing check: electrical 13 of 13 and slack 36 of 36
release-2.0.3-record,sign-off,64.6,0.0,7.1,0,0,32219,record: make signoff SIGNOFF_RECORD=1 then make handoff in a fresh clone of f0d4672 with build/ empty and an empty HOME; both exit 0; SIGNOFF OPEN (28 passed; open: goals, bench_rx_beats_per_cycle 0.7067 on its pending row; faults 12 of 12); own checks 8 of 8; hand-off checks 5 of 5, Liberty within 1.01 0.84 0.52 ps; final DEF and netlist equal to build r35-6; see release-2.0.3.rst
r42-1,route,-52.1,-1155.4,7.3,0,0,32131,build r42 of the lane-hint RTL (bd27799): route closed with 0 violations; routed -52.1 ps at SS on the untagged descriptor address plus MO into decision_address with 67 ps of clock spread against it; the change stage's hold repair (376 cells) and two setup passes reached -1.0 ps and its third pass changed no cell but took the wires off 159 nets so extraction stopped on opens
r42-2,route,-6.5,-21.6,7.1,0,147,32068,build r42 with the address add split at bit 32 and every change-stage pass routed again (2625f04): placement +38.4 and clock tree +20.3 ps; the detailed route left 147 violations (108 shorts) on M6 at the pin edge of context bank 1 where the global route asked 143% of the tracks and a second call left 121; stopped
r42-3,final,32.1,0.0,6.8,0,0,32227,build r42-2 with the channel density cap at 30% (25546d4): route 0 violations; routed +29.7 ps; change stage hold repair alone (288 cells) to +32.1 ps with no slew misses; sign-off size placement equiv electrical slack routing and ir checks pass
release-2.0.4-record,sign-off,41.2,0.0,8.0,0,0,32227,record: make signoff SIGNOFF_RECORD=1 then make handoff in a fresh clone of 846737e with build/ empty and an empty HOME; both exit 0; SIGNOFF PASS (29 passed; faults 15 of 15; bench_rx_beats_per_cycle 1.0); own checks 8 of 8; hand-off checks 5 of 5, Liberty within 1.17 0.86 0.74 ps; final DEF and netlist equal to build r42 of ac7fbe2; see release-2.0.4.rst
release-2.0.4,sign-off,41.2,0.0,8.0,0,0,32227,release: make signoff SIGNOFF_RELEASE=1 then make handoff in a fresh clone of b5e415f; both exit 0; SIGNOFF PASS (30 passed; record 37 of 37; faults 15 of 15); own checks 8 of 8; hand-off checks 5 of 5; final DEF and netlist identical to the recording run; see release-2.0.4.rst
