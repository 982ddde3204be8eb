# Scan stitching

source flow/load.tcl
source flow/fences.tcl
source flow/ports.tcl

set out $::env(FLOW_OUT)
read_db $::env(FLOW_IN)/place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    odb::dbNet_create $::block $name
}

# Order cells in horizontal strips of equal count, east and west in turn, so that
# an even number of strips starts and ends at the west edge
proc serpentine {cells strips} {
    set points [lsort -real -index 2 [lmap inst $cells { concat [list $inst] [centre $inst] }]]
    set count [llength $points]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach point [lsort -real $direction -index 1 [lrange $points $first $last]] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

proc strip_count {height} {
    global scan_strip_height
    expr {max(2, 2 * int(round($height / $scan_strip_height / 2.0)))}
}

proc y_span {cells} {
    set ys [lmap inst $cells { lindex [centre $inst] 1 }]
    expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Put a stretch of flops into a chain where it adds the least wire
proc insert_stretch {order stretch} {
    set best_cost 1e30
    for {set index 1} {$index < [llength $order] - 2} {incr index} {
        set cost [expr {[distance [lindex $order $index] [lindex $stretch 0]] + [distance [lindex $stretch end] [lindex $order $index+1]]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set at $index
        }
    }
    concat [lrange $order 0 $at] $stretch [lrange $order $at+1 end]
}

# Order a band's flops with the flops of each clock gate in one stretch. The gated
# branches' arrivals differ by up to 30 ps, and links between them took 2,063 of the
# 3,284 hold cells on scan inputs when the chains ran through the gates' flops in
# order of place.
proc band_order {cells} {
    set groups [dict create]
    foreach inst $cells {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set free [dict get $groups clk]
    set order [serpentine $free [strip_count [y_span $free]]]
    dict for {net members} $groups {
        if {$net eq "clk"} continue
        set order [insert_stretch $order [serpentine $members [strip_count [y_span $members]]]]
    }
    return $order
}

# Sort the scan flops by clock; macros and the monitor are registers too
set scan_flops {}
set clock_of [dict create]
foreach clock {clk hclk sensor_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set clock_of $inst $clock
        lappend scan_flops $inst
    }
}
set unclocked [expr {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDF*]] - [llength $scan_flops]}]
if {$unclocked} { error "$unclocked scan flops have no clock" }

set stations {}
set core_flops {}
set fabric_flops {}
set sensor_flops {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {[string match u_tx_station_* $name]} {
        lappend stations $inst
    } elseif {[dict get $clock_of $inst] eq "clk"} {
        lappend core_flops $inst
    } elseif {[dict get $clock_of $inst] eq "hclk"} {
        lappend fabric_flops $inst
    } else {
        lappend sensor_flops $inst
    }
}
puts "Scan flops: [llength $stations] in the stations, [llength $core_flops] on clk, [llength $fabric_flops] on hclk, [llength $sensor_flops] on sensor_clk"
if {[llength $stations] != $station_flops} { error "found [llength $stations] station flops, where $station_flops are planned" }

# Chain 0: the west station, then the east one
set west_cells {}
set east_cells {}
foreach inst $stations {
    if {[string match u_tx_station_west.* [$inst getName]]} { lappend west_cells $inst } else { lappend east_cells $inst }
}
set chains [dict create 0 [concat [serpentine $west_cells [strip_count [y_span $west_cells]]] \
                               [serpentine $east_cells [strip_count [y_span $east_cells]]]]]

# Chains 1 to 7 take the core flops in bands by height, and the fabric and sensor
# flops as one stretch in the band nearest the fabric flops
set other_chains [expr {$scan_chains - 1}]
set total [expr {[llength $core_flops] + [llength $fabric_flops] + [llength $sensor_flops]}]
set core_sorted [lsort -real -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 1] }]]
set fabric_y [expr {[tcl::mathop::+ {*}[lmap inst $fabric_flops { lindex [centre $inst] 1 }]] / [llength $fabric_flops]}]
set foreign_band [expr {$other_chains - 1}]
for {set band 0} {$band < $other_chains} {incr band} {
    set last [expr {($band + 1) * [llength $core_sorted] / $other_chains - 1}]
    if {[lindex $core_sorted $last 1] >= $fabric_y} { set foreign_band $band; break }
}
set foreign [expr {[llength $fabric_flops] + [llength $sensor_flops]}]
set first 0
for {set band 0} {$band < $other_chains} {incr band} {
    set size [expr {($band + 1) * $total / $other_chains - $band * $total / $other_chains}]
    if {$band == $foreign_band} { set size [expr {$size - $foreign}] }
    set cells [lmap pair [lrange $core_sorted $first [expr {$first + $size - 1}]] { lindex $pair 0 }]
    incr first $size
    dict set chains [expr {$band + 1}] [band_order $cells]
}

# Split the fabric flops around the sensor flops, so that every change of clock
# in the chain is one that the crossings already bound
set fabric_order [serpentine $fabric_flops 2]
set half [expr {[llength $fabric_order] / 2}]
set stretch [list [lrange $fabric_order 0 $half-1] [serpentine $sensor_flops 2] [lrange $fabric_order $half end]]
set host [expr {$foreign_band + 1}]
dict set chains $host [insert_stretch [dict get $chains $host] [concat {*}$stretch]]

# Keep a synchronizer's first stage off the end of a chain, where the scan output
# would sample it directly
dict for {chain order} $chains {
    set last [expr {[llength $order] - 1}]
    while {[string match *.capture* [[lindex $order $last] getName]]} { incr last -1 }
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
        dict set chains $chain $order
    }
}

# Keep a synchronizer's first stage off the last flop before a change of clock,
# whose output the lockup latch reads in every mode: the crossing check failed
# u_rst_sync_ahb.capture for feeding scan_lockup_5_3 in run release-02a
dict for {chain order} $chains {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set inst [lindex $order $index]
        set clock [dict get $clock_of $inst]
        if {![string match *.capture* [$inst getName]] || [dict get $clock_of [lindex $order $index+1]] eq $clock} continue
        set swap [expr {$index - 1}]
        while {$swap >= 0 && [dict get $clock_of [lindex $order $swap]] eq $clock \
               && [string match *.capture* [[lindex $order $swap] getName]]} { incr swap -1 }
        if {$swap < 0 || [dict get $clock_of [lindex $order $swap]] ne $clock} {
            error "chain $chain: no flop of $clock to put after [$inst getName]"
        }
        set other [lindex $order $swap]
        set order [lreplace $order $swap $swap $inst]
        set order [lreplace $order $index $index $other]
        dict set chains $chain $order
    }
}

# Names as the netlist writes them, without the database's escapes
proc plain {name} {
    string map {\\ ""} $name
}

# Stitch: scan input buffer, flops, lockup latches at each change of clock, scan output buffer.
# The spare flops take their places in the chains like any other.
spare_flops_do_not_touch 0
set table [open $out/scan_chains.tsv w]
puts $table [join {chain position instance} "\t"]
set latches 0
dict for {chain order} $chains {
    set link [port_core_net "scan_in\[$chain\]"]

    set position 0
    set previous ""
    foreach inst $order {
        set clock [dict get $clock_of $inst]
        if {$previous ne "" && [dict get $clock_of $previous] ne $clock} {
            lassign [centre $previous] x y
            set latch [new_cell $lockup_master "scan_lockup_${chain}_$latches" $x $y]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $link
            set link [new_net "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $link
            puts $table [join [list $chain [incr position] [plain [$latch getName]]] "\t"]
            incr latches
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$inst findITerm QN] getNet]
        puts $table [join [list $chain [incr position] [plain [$inst getName]]] "\t"]
        set previous $inst
    }

    # The scan output's port buffer takes the last flop; its tie cell goes
    set tie_net [port_core_net "scan_out\[$chain\]"]
    set port_driver [[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst]
    $port_driver setDoNotTouch 0
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $link
    $port_driver setDoNotTouch 1
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
            break
        }
    }
    puts [format "Chain %d: %d flops, %s to %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $table
puts "Scan chains: [dict size $chains], $latches lockup latches"

# Replace the scan enable's repair buffers by a tree of clustered buffers
set enable [port_core_net $scan_enable_port]
set enable_pins {}
set old_buffers {}
set pending [list $enable]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend enable_pins $iterm
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $enable} { odb::dbNet_destroy $net }
}
foreach iterm $enable_pins {
    $iterm disconnect
}

# Split a group of pins by halves along its longer side until each half has at most limit pins
proc clusters {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set points [lmap iterm $pins { concat [list $iterm] [centre [$iterm getInst]] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $index $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 $half-1] $limit] [clusters [lrange $sorted $half end] $limit]
}

set level 0
set loads $enable_pins
foreach {master limit} $scan_enable_levels {
    set inputs {}
    set index 0
    foreach group [clusters $loads $limit] {
        set xs [lmap iterm $group { lindex [centre [$iterm getInst]] 0 }]
        set ys [lmap iterm $group { lindex [centre [$iterm getInst]] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [new_cell $master "scan_enable_buffer_${level}_$index" $x $y]
        set net [new_net "scan_enable_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach iterm $group { $iterm connect $net }
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "Scan enable level $level: $index $master"
    set loads $inputs
    incr level
}
foreach iterm $loads { $iterm connect $enable }
spare_flops_do_not_touch 1

# Legalise the new cells, then buffer the long links that the chains and the tree left.
# The scan enable is held constant in every mode, so repair sees its tree only without that.
puts "Fenced buffers: [fence_buffers placement_unit]"
detailed_placement
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
puts "Fenced buffers: [fence_buffers placement_unit]"
detailed_placement
check_placement -verbose

write_db $out/scan.odb
write_def $out/scan.def
write_verilog $out/scan.v
