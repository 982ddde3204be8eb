# Floorplan

source flow/load.tcl
source flow/scan_swap.tcl

set out $::env(FLOW_OUT)
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc constraints/func.sdc

# Measure the cells with their scan twins, the macros and the monitor against the outline
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core: %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of macros, utilization %.2f%%" \
    $core_width $core_height $cell_area $macro_area $utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error [format "utilization %.2f%% is more than %.1f points from %.1f%%" $utilization $utilization_tolerance $target_utilization]
}

initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
swap_scan_flops
source flow/monitor.tcl
source flow/taps.tcl
source flow/pins.tcl
source flow/pdn.tcl
global_connect

write_db $out/floorplan.odb
write_def $out/floorplan.def
