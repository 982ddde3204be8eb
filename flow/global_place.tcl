# Global placement

source flow/load.tcl
source flow/ports.tcl
source flow/fences.tcl

set out $::env(FLOW_OUT)
read_db $::env(FLOW_IN)/spares.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

# Buffer every signal port at its pin, so that a port net carries one cell and the
# model of each port arc is independent of the loads on the others. The buffers hold
# their places while the logic is spread, then are legalised once and fixed.
spare_flops_do_not_touch 0
set port_buffers [isolate_ports $port_buffer_cell [concat $clock_ports $port_rule_exceptions]]
spare_flops_do_not_touch 1
global_connect
set fenced [expr {[fence_port_cells placement_unit wr_*] + [fence_port_cells station_west ft_in*] + [fence_port_cells station_east ft_out*]}]
puts "Port buffers: [llength $port_buffers], $fenced of them fenced"
foreach buffer $port_buffers { $buffer setPlacementStatus LOCKED }

global_placement -timing_driven -routability_driven -skip_io -density $place_density
foreach buffer $port_buffers { $buffer setPlacementStatus PLACED }

# Drop the density caps of the channels, which have done their work, since the
# legaliser refuses the fixed taps under them
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
foreach buffer $port_buffers { $buffer setPlacementStatus FIRM }

source flow/checks.tcl

write_db $out/global_place.odb
write_def $out/global_place.def
write_verilog -remove_cells [list $tap_master] $out/global_place.v
