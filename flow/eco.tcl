# Engineering change on the routed layout: hold repair on extracted routes

source flow/load.tcl
source flow/reports.tcl

set out $::env(FLOW_OUT)
read_db $::env(FLOW_IN)/route.odb
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

remove_fillers

# Repair the last hold misses on the extracted routes, with each corner's parasitics
# read on their own. Read once for both corners, the fast corner's hold came out 7 ps
# better than sign-off's, which found a scan link between two gated branches 1.7 ps
# short at FF in run release-02.
proc read_extracted {out} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/eco.spef
    foreach corner {slow fast} { read_spef -corner $corner $out/eco.spef }
}
read_extracted $out
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners "routed change, extracted"
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
set touched {}
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
puts "Hold buffers on the extracted routes: $added"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {$added} {
    detailed_route -output_drc $out/eco_hold_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    puts "Detailed route after the hold repair: [route_violations $out/eco_hold_drc.rpt] violations left"
}

# Fill the rows again and write the final layout ahead of extraction
filler_placement $fill_cells
global_connect
check_placement -verbose
file mkdir $out/final
write_db $out/eco.odb
write_def $out/final/$design_top.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [concat $tap_master $fill_cells] {
            if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final/$design_top.v

# Time the final layout at both corners; shorts stop the extraction
if {[catch {read_extracted $out} message]} {
    puts "Final timing on placement estimates: the extraction refused the layout ($message)"
    estimate_parasitics -placement
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners "final" $out/final_summary.rpt
report_clock_tree $out/final_clocks.rpt
