# Worst path of each class

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLASS_CORNER)
set mode $::env(CLASS_MODE)
set netlist $::env(CLASS_NETLIST)
set spef $::env(CLASS_SPEF)
set table $::env(CLASS_TABLE)
set work $::env(CLASS_WORK)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# List the views of this corner
source scripts/views.tcl
set views [corner_views $platform_dir $corner]

# Stop at once on a missing input
foreach path [concat [list $netlist $spef constraints/$mode.sdc] $views] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# Read the views
file mkdir $work
suppress_msg 1111
suppress_msg 1212
foreach view $views {
    if {[string match *_SEQ_* $view]} {
        set view [clock_gate_view $view $work]
    }
    read_liberty $view
}
puts "Liberty read for $corner"

# Link the netlist, every instance to a view
read_verilog $netlist
link_design shinyanga_ddp
set unbound 0
foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] eq "NULL"} {
        if {[incr unbound] <= 5} { puts "NO VIEW [get_full_name $instance] ([get_name [$instance cell]])" }
    }
}
if {$unbound} {
    fail "$unbound instances of $netlist have no timing view"
}
puts "Linked [llength [sta::network_leaf_instances]] instances of $netlist"

read_spef $spef
puts "Parasitics read from $spef"

# Constrain the mode as the sign-off timing does, after the tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "Constraints read from constraints/$mode.sdc"

# Name the register each port budget counts from. Without a layout database the budget
# procedure cannot leave the macros out of the mean arrival, so it may pick another register
# than the sign-off timing does, and the port slacks then move by its arrival difference.
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "Port budgets on $clock count from $pin"
}

# Check that the parasitics belong to this netlist. A driver without parasitics is
# allowed only where its net has no load, as on the unused upper address inputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "the parasitic annotation report was not understood"
}
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        fail "the unannotated driver $name is not in the netlist"
    }
    if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
        if {[incr loaded] <= 5} { puts "NO PARASITICS $name" }
    }
}
if {$loaded} {
    fail "$loaded loaded drivers have no parasitics in $spef"
}
puts "Parasitics on every loaded driver ($unannotated drivers without a load)"

# Gather the start and end points of each class
proc station_pins {pins station} {
    set found {}
    foreach pin $pins {
        if {[string match u_tx_station_${station}.* [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}

set clock_pins [all_registers -clock_pins]
set ends {}
foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port]} { lappend ends $pin }
}
set west_starts [station_pins $clock_pins west]
set west_ends [station_pins $ends west]
set east_starts [station_pins $clock_pins east]
set east_ends [station_pins $ends east]
puts "[llength $clock_pins] register clock pins, [llength $ends] register and macro endpoints"
puts "Stations: [llength $west_starts] west and [llength $east_starts] east registers"

set classes [list \
    all {} \
    internal [list -from $clock_pins -to $ends] \
    input [list -from [all_inputs -no_clocks] -to $ends] \
    output [list -from $clock_pins -to [all_outputs]] \
    ft_in [list -from [get_ports ft_in*] -to $west_ends] \
    ft_mid [list -from $west_starts -to $east_ends] \
    ft_out [list -from $east_starts -to [get_ports ft_out*]]]

# Worst constrained path over every path group, none where a bound has no pins
proc worst_path {side arguments} {
    foreach {option pins} $arguments {
        if {![llength $pins]} { return "" }
    }
    set worst ""
    foreach end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

# Time each class, both checks
set out [open $table w]
puts $out [join {mode corner class side slack_ps check clock startpoint endpoint} \t]
set empty {}
set slacks {}
set start [clock seconds]
foreach {class arguments} $classes {
    foreach side {max min} {
        set end [worst_path $side $arguments]
        if {$end eq ""} {
            lappend empty "$class $side"
            puts [format "CLASS  %-5s %s  %-8s %s  no path" $mode $corner $class $side]
            continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        set from [get_full_name [[[$end path] start_path] pin]]
        set to [get_full_name [$end pin]]
        set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
        dict set slacks $class $side $slack
        puts $out [join [list $mode $corner $class $side [format %.1f $slack] [$end check_role] $clock $from $to] \t]
        puts [format "CLASS  %-5s %s  %-8s %s %8.1f ps  %s -> %s" $mode $corner $class $side $slack $from $to]
        flush stdout
    }
}
close $out
puts "Classes timed in [expr {[clock seconds] - $start}] s"

# A worst path outside the classes can only run from an input port to an output port
foreach side {max min} {
    if {![dict exists $slacks all $side]} continue
    set classed [lmap class {internal input output} {
        if {![dict exists $slacks $class $side]} continue
        dict get $slacks $class $side
    }]
    if {![llength $classed] || [dict get $slacks all $side] < [tcl::mathfunc::min {*}$classed] - 0.05} {
        puts "NOTE the worst $side path at $corner runs from an input port to an output port"
    }
}

if {[llength $empty]} {
    fail "no timed path in mode $mode at $corner for [join $empty {, }]"
}
puts "CLASSES DONE: mode $mode at $corner, $table"
