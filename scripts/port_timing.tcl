# Flat port timing

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PORT_CORNER)
set netlist $::env(PORT_NETLIST)
set spef $::env(PORT_SPEF)
set table $::env(PORT_TABLE)

# Views of this corner alone, as the hand-off session of the corner reads them
source scripts/views.tcl
set views [corner_views $platform_dir $corner]

# Stop at once on a missing input
foreach path [concat [list $netlist $spef constraints/func.sdc] $views] {
    if {![file exists $path]} {
        puts "FAIL $path is missing"
        exit 1
    }
}

# Read the views
suppress_msg 1111
suppress_msg 1212
foreach view $views {
    read_liberty $view
}
puts "Liberty read for $corner"

# Netlist, parasitics and the functional constraints without the port driver
read_verilog $netlist
link_design shinyanga_ddp
read_spef $spef
puts "Parasitics read from $spef"
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Turn off the removal of reconvergence pessimism. The port budgets launch from a reference
# register's clock pin, which shares part of the tree with some endpoints and not with others,
# so with it on the worst slack need not fall on the worst figure of a port.
set sta_crpr_enabled 0
report_checks -path_delay max -digits 2 -format end
puts "Timed $corner"

# The worst late and early path of one port and transition, as the model's arc counts it:
# a check at a register against its clock insertion, or the clock insertion and the path to
# an output. One search takes both sides, since each search costs about 0.2 s however small.
# A maximum delay from a reset port also ends on the gate of a reset synchronizer's test
# bypass, which case analysis blocks. Such an end has no clock and no arc in the model, so
# it is passed over, and the search is widened until the clocked ends come through.
proc port_figures {port direction transition {count 1}} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count $count -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -${transition}_to $port -path_delay min_max -group_path_count $count -endpoint_path_count 1]
    }
    set best {}
    set unclocked 0
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {[$end target_clk] eq "NULL"} {
            incr unclocked
            continue
        }
        set side [$end min_max]
        set path [$end path]
        set arrival [$end data_arrival_time]
        if {$direction eq "input"} {
            if {![$end is_check] && ![$end is_path_delay]} continue
            set data [expr {$arrival - [[$path start_path] arrival]}]
            set insertion [$end target_clk_delay]
            set margin [$end margin]
            if {$side eq "max"} {
                set value [expr {$data + $margin - $insertion}]
            } else {
                set value [expr {$insertion + $margin - $data}]
            }
            set through [get_full_name [$end pin]]
        } else {
            if {![$end is_output_delay] && ![$end is_path_delay]} continue
            set value $arrival
            set through [get_full_name [[$path start_path] pin]]
        }
        set value [sta::time_sta_ui $value]
        set sign [expr {$side eq "min" && $direction eq "output" ? -1 : 1}]
        if {![dict exists $best $side] || $sign * ($value - [lindex [dict get $best $side] 0]) > 0} {
            dict set best $side [list $value [get_name [$end target_clk]] $through]
        }
    }
    if {$unclocked && $count < 64} { return [port_figures $port $direction $transition [expr {$count * 4}]] }
    return $best
}

# Every port, both transitions
set out [open $table w]
puts $out "port\tdirection\tside\ttransition\tclock\tvalue_ps\tthrough"
set count 0
set ports [concat [all_inputs] [all_outputs]]
if {[info exists ::env(PORT_NAMES)]} {
    foreach port $ports { dict set by_name [get_full_name $port] $port }
    set ports [lmap name $::env(PORT_NAMES) { dict get $by_name $name }]
}
set start [clock seconds]
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach transition {rise fall} {
        set best [port_figures $port $direction $transition]
        foreach side {max min} {
            if {[dict exists $best $side]} {
                lassign [dict get $best $side] value clock through
                puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s" $name $direction $side $transition $clock $value $through]
            } else {
                puts $out [format "%s\t%s\t%s\t%s\t-\t-\t-" $name $direction $side $transition]
            }
        }
    }
    if {[incr count] % 250 == 0} {
        puts "$count of [llength $ports] ports measured ([expr {[clock seconds] - $start}] s)"
        flush stdout
    }
}
close $out
puts "PORT TIMING DONE: [llength $ports] ports at $corner, $table"
