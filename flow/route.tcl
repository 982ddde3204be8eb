# Routing, antennas and fill

source flow/load.tcl
source flow/reports.tcl
source flow/fences.tcl

set out $::env(FLOW_OUT)
read_db $::env(FLOW_IN)/cts.odb
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set block [ord::get_db_block]

# Read the constraints once the wires are estimated: the port budgets count from
# the mean clock arrival, and without wires they took a register that made 600
# output ports miss hold, which hold repair then padded.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The platform gives the mesh layers no resistance, which stops the grid's analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Route globally on M2 to M7; M8 and M9 carry the supply mesh only
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners "global route"

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
# The test controls are held constant in every mode, so repair sees their nets only
# without that. The scan enable's leaves had moved apart in the tree stage and reached
# 435 ps of slew at SS in run release-01, and the inverted test_mode that idles the
# SRAM banks reached 383 ps in build cand1.
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports $test_controls]
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal -skip_last_gasp
unset_dont_use [get_lib_cells $hold_delay_cells]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $route_hold_margin
puts "Hold buffers at global route: [expr {[llength [$block getInsts]] - $before}]"
set_dont_use [get_lib_cells $hold_delay_cells]

# Repair slew again after the timing repairs, whose new cells had left three pins
# 2 ps over the limit at SS after detailed routing in trial-slew
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports $test_controls]

# Make buffers of the inverters that repair put on the transmit feedthrough. Repair
# drives long nets through inverter pairs, and the stations may pass repeaters alone;
# every path holds an even number of them, so the polarity stays.
set pending {}
foreach bterm [$block getBTerms] {
    if {[string match ft_in* [$bterm getName]]} { lappend pending [$bterm getNet] }
}
foreach inst [$block getInsts] {
    set output [$inst findITerm QN]
    if {[string match u_tx_station_* [$inst getName]] && $output ne "NULL"} { lappend pending [$output getNet] }
}
set inverters {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} continue
        if {[string match INV* [[$inst getMaster] getName]]} { lappend inverters $inst }
        lappend pending [[$inst findITerm Y] getNet]
    }
}
foreach inst [lsort -unique $inverters] {
    regexp {^INVx(\d+)_(.*)$} [[$inst getMaster] getName] -> strength library
    set master [[ord::get_db] findMaster BUFx[expr {max(2, min($strength, 4))}]_$library]
    $inst swapMaster $master
}
puts "Feedthrough inverters made buffers: [llength [lsort -unique $inverters]]"
puts "Fenced buffers: [fence_buffers placement_unit]"
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
report_corners "global route, repaired" $out/global_route_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/global_route_hold.rpt

# Antennas on the global routes
set antennas [check_antennas -report_file $out/antenna_global.rpt]
puts "Antenna violations at global route: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Fill every gap of the rows with decap and filler cells ahead of detailed routing,
# so that the router sees their shapes; the taps stay
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "Detailed route: [route_violations $out/route_drc.rpt] violations left"

# Go on from the wires where the count stopped falling. The lane-hint build
# left 147 shorts, most on wires over a context bank, after ten rounds.
if {[route_violations $out/route_drc.rpt] > 0} {
    detailed_route -output_drc $out/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    puts "Detailed route, second call: [route_violations $out/route_drc.rpt] violations left"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "Antenna violations after detailed route: $antennas"

# Write the layout before extraction, which drops the router's patches
write_db $out/route.odb
write_def $out/route.def

# Time the routed layout at both corners. Shorts left by the router stop the
# extraction, and the global route's estimate stands in then.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "Routed timing on global-route estimates: the extraction refused the layout ($message)"
    estimate_parasitics -global_routing
}
report_corners "routed" $out/route_summary.rpt
report_clock_tree $out/route_clocks.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/route_hold.rpt
