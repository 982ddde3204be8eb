# Clock tree and repair

source flow/load.tcl
source flow/fences.tcl
source flow/reports.tcl

set out $::env(FLOW_OUT)
read_db $::env(FLOW_IN)/scan.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

# Price the tree's wires as M5, on which it is routed: the platform's clock
# figure is nearly three times the resistance of M5
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock, so that the tree balances the registers alone
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName] is clocked by [[$iterm getNet] getName], not clk" }
        dict lappend sram_pins $inst $iterm
        $iterm disconnect
    }
}
puts "SRAMs taken off the clock: [dict size $sram_pins]"

# Build balanced trees, with the spare flops as sinks of clk. Left to look at the data paths, the builder skews them on
# purpose (78 ps over the registers of clk against 39 without), which costs hold buffers.
# Bound the span of a leaf cluster too: the decision-queue gates' flops are spread over
# the whole fence, and leaves 50 um tall gave 64.5 ps of clock slew at TT in build cand1.
spare_flops_do_not_touch 0
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -may_skew 0 -no_timing \
    -max_slew $cts_max_slew -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
spare_flops_do_not_touch 1
puts "Fenced clock buffers: [fence_buffers placement_unit 1]"
estimate_parasitics -placement

# Every buffer of the clk tree, from the root down, with the early or late arrival
# at its input and its place
proc tree_buffers {side} {
    global block dbu
    set buffers {}
    set pending [list [$block findNet clk]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend pending [[$inst findITerm Y] getNet]
            set input [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"]
            lassign [$inst getLocation] x y
            lappend buffers [list $inst [get_property $input arrival_${side}_rise] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return $buffers
}

# Hang each SRAM on the register tree of clk, where the clock arrives
# sram_clock_lead ahead of the registers at the fast corner. The early clock meets
# the SRAMs' 50 ps hold, where buffers on 2,528 inputs would crowd the channels.
# Two buffers carry it: one beside a tree buffer takes that one's input, so that the
# tree's branch sees only a stub, and one at the SRAM drives its clock pins, so that
# the wire between them is lightly loaded and scales with the corner.
set register_arrival [mean_register_arrival clk min]
set target [expr {$register_arrival - $sram_clock_lead - $sram_buffer_delay}]
set taps [tree_buffers min]
puts [format "Clock tree: %d buffers, mean register arrival %.1f ps at the fast corner, SRAM tap target %.1f ps" \
    [llength $taps] $register_arrival $target]

proc hang_sram {sram iterms target} {
    global block dbu taps sram_tap_reach sram_lead_tolerance sram_clock_buffer
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    set best_miss 1e30
    for {set reach $sram_tap_reach} {$reach <= 4 * $sram_tap_reach} {set reach [expr {2 * $reach}]} {
        foreach tap $taps {
            lassign $tap driver arrival x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
            if {abs($arrival - $target) < $best_miss} {
                set best_miss [expr {abs($arrival - $target)}]
                set best $driver
            }
        }
        if {$best_miss <= $sram_lead_tolerance} break
    }
    set name [string map {. _} [$sram getName]]_clock
    set near [$block findInst ${name}_buffer]
    if {$near eq "NULL"} {
        set near [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
        $near setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
        $near setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$near findITerm Y] connect $net
        foreach iterm $iterms { $iterm connect $net }
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_tap]
        $tap setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_tap_net]
        $net setSigType CLOCK
        [$tap findITerm Y] connect $net
        [$near findITerm A] connect $net
    }
    set tap [$block findInst ${name}_tap]
    $tap setLocation {*}[$best getLocation]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [[$best findITerm A] getNet]
}

# Place the buffers, then move a buffer's tap by half the miss it shows, four times at most
dict for {sram iterms} $sram_pins {
    dict set sram_target $sram $target
    hang_sram $sram $iterms $target
}
detailed_placement
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set register_arrival [mean_register_arrival clk min]
    set moved 0
    dict for {sram iterms} $sram_pins {
        set pin [get_pins -of_objects [sta::db_inst_to_sta $sram] -filter "is_clock"]
        set lead [expr {$register_arrival - [get_property [lindex $pin 0] arrival_min_rise]}]
        set miss [expr {$sram_clock_lead - $lead}]
        if {abs($miss) <= $sram_lead_tolerance} continue
        dict set sram_target $sram [expr {[dict get $sram_target $sram] - $miss / 2.0}]
        hang_sram $sram $iterms [dict get $sram_target $sram]
        incr moved
    }
    puts "SRAM clock taps, round $round: $moved moved"
    if {!$moved} break
}
detailed_placement

# Time the port budgets against the built tree, as the constraints ask
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $out/cts_clocks.rpt
report_corners "built tree"

# Bring the port registers of clk within a bound of their mean arrival. The builder
# bounds the skew of all registers together, and the port registers at the ends of
# long branches broke the bound on port-register skew (59 ps against 50 in run
# release-01). A leaf that clocks port registers far from the mean takes its input
# from another net of the tree, whose arrival moves them by the miss.
proc port_register_pins {clock} {
    set clocked [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        dict set clocked [get_full_name [get_property $pin instance]] $pin
    }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] in $::quiet_inputs || [string match scan_in* [get_full_name $port]]} continue
        lappend inputs $port
    }
    set ports [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $clocked $name]} { dict set ports $name [dict get $clocked $name] }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[catch {get_full_name [get_property $pin instance]} name]} continue
        if {[dict exists $clocked $name]} { dict set ports $name [dict get $clocked $name] }
    }
    return [dict values $ports]
}

proc input_arrival {inst} {
    get_property [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] arrival_max_rise
}

set port_pins [port_register_pins clk]
for {set round 0} {$round < $port_skew_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap pin $port_pins { get_property $pin arrival_max_rise }]
    set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Collect the misses by leaf
    set misses [dict create]
    foreach pin $port_pins arrival $arrivals {
        set miss [expr {$arrival - $port_mean}]
        if {abs($miss) <= $port_skew_bound} continue
        set net [[[sta::sta_to_db_inst [get_property $pin instance]] findITerm CLK] getNet]
        dict lappend misses $net $miss
    }

    # Tree nets that a leaf may take its input from, with their arrival at SS
    set sources [lmap buffer [tree_buffers max] { lreplace $buffer 0 0 [[[lindex $buffer 0] findITerm A] getNet] }]

    set moved 0
    dict for {net leaf_misses} $misses {
        set leaf ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] } }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        set miss [expr {[tcl::mathop::+ {*}$leaf_misses] / [llength $leaf_misses]}]
        set target [expr {[input_arrival $leaf] - $miss}]
        set input [[$leaf findITerm A] getNet]
        lassign [$leaf getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set best ""
        set best_distance $port_tap_reach
        foreach source $sources {
            lassign $source candidate arrival source_x source_y
            if {$candidate eq $input || $candidate eq $net || [string match *_clock_tap_net [$candidate getName]]} continue
            if {abs($arrival - $target) > $port_skew_bound / 4.0} continue
            set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $candidate
            }
        }
        if {$best eq ""} continue
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $best
        incr moved
    }
    puts [format "Port registers of clk, round %d: %d, mean arrival %.1f ps, %d leaves over %.0f ps, %d moved" \
        $round [llength $port_pins] $port_mean [dict size $misses] $port_skew_bound $moved]
    if {!$moved} break
}
estimate_parasitics -placement

# Repair setup at the slow corner and hold at both, then legalise
repair_design
report_hold_kinds "before repair"
# Skip the last steps of setup repair, which would skew the tree that was just balanced
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal -skip_last_gasp
report_hold_kinds "after setup repair"

# Free the delay cells for hold alone: the port inputs need 40 to 75 ps each, over a thousand of them
unset_dont_use [get_lib_cells $hold_delay_cells]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
puts "Hold buffers: [expr {[llength [$block getInsts]] - $before}]"
puts "Fenced buffers: [fence_buffers placement_unit]"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree $out/cts_clocks.rpt
report_corners "after repair" $out/cts_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $out/cts_hold.rpt

write_db $out/cts.odb
write_def $out/cts.def
