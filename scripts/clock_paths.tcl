# Worst paths by clock and at the AHB read data

source scripts/views.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PATHS_CORNER)

# Read one corner's views, the netlist and its parasitics, then the functional constraints
foreach view [corner_views $platform_dir $corner] { read_liberty $view }
read_verilog $::env(PATHS_NETLIST)
link_design shinyanga_ddp
if {![file exists $::env(PATHS_SPEF)]} { error "no parasitics at $::env(PATHS_SPEF)" }
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "Parasitics read from $::env(PATHS_SPEF) at $corner"

# Give one line for the worst path of a kind, with its ends
proc worst {label side arguments} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$arguments]
    if {![llength $paths]} { error "no path for $label" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts [format "PATH %-28s %-5s %8.1f ps  %s -> %s" $label $side $slack $from $to]
}

foreach side {max min} {
    foreach clock {clk hclk sensor_clk} {
        worst "$clock registers" $side [list -from [all_registers -clock [get_clocks $clock]] -to [all_registers -clock [get_clocks $clock]]]
    }
    worst "into hclk registers" $side [list -to [all_registers -clock [get_clocks hclk]]]
    worst "hrdata outputs" $side [list -to [get_ports hrdata*]]
}
puts "PATHS DONE"
