# ECO 1: temperature threshold on the routed release 1.1 layout

source flow/load.tcl
source flow/reports.tcl
source flow/ports.tcl

set out $::env(FLOW_OUT)
file mkdir $out/final
read_db $::env(FLOW_IN)/eco.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

# Names as the netlist writes them, without the database's escapes
proc plain {name} {
    string map {\\ ""} $name
}

# Every cell by its plain name, and every register of the RTL by the name before
# the suffix that synthesis gives it
set by_name [dict create]
set by_register [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set by_name $name $inst
    set dollar [string first "\$" $name]
    if {$dollar > 0} { dict lappend by_register [string range $name 0 $dollar-1] $inst }
}

proc register {name} {
    if {![dict exists $::by_register $name] || [llength [dict get $::by_register $name]] != 1} { error "register $name is not one instance" }
    lindex [dict get $::by_register $name] 0
}

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# The cell that drives a net, and the inputs of a cell as pin and net pairs
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving cell"
}

proc inputs {inst} {
    set pairs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pairs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $pairs
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# Walk back through buffers to the net that a buffer tree carries
proc unbuffered {net} {
    while {[llength [$net getBTerms]] == 0 && [string match BUF* [master_of [set cell [driver $net]]]]} {
        set net [pin_net $cell A]
    }
    return $net
}

# Add a gate that drives a new net of the given name. The cell's name adds _gate,
# since a netlist can't give a cell and a net one name, and no name holds a bit
# index, which would make the net a bus.
set added {}
proc gate {master name pins} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] ${name}_gate]
    if {$cell eq "NULL"} { error "cannot create $name ($master)" }
    set output [odb::dbNet_create $::block $name]
    foreach {pin net} $pins { [$cell findITerm $pin] connect $net }
    [$cell findITerm Y] connect $output
    lappend ::added $cell
    return $output
}

# Taps on the control register: its reset gate, its next-state mux and the write decode
set control0 [register "u_ahb.control\[0\]"]
set reset_gate [driver [pin_net $control0 D]]
if {![string match AND2* [master_of $reset_gate]]} { error "control\[0\] D gate is [master_of $reset_gate]" }
foreach {pin net} [inputs $reset_gate] {
    if {[string match AO32* [master_of [driver $net]]]} { set control_mux [driver $net] } else { set ahb_reset $net }
}
set control_q_n [pin_net $control0 QN]
foreach pin {B1 B2} {
    set inverter [driver [pin_net $control_mux $pin]]
    if {![string match INV* [master_of $inverter]]} { error "control mux $pin is not inverted" }
    if {[pin_net $inverter A] ne $control_q_n} {
        set load_n [pin_net $control_mux $pin]
        set load [pin_net $inverter A]
    }
}
if {[lsearch -exact [dict values [inputs $control_mux]] $load] < 0} { error "the control write decode does not reach the mux" }
puts "ECO taps: reset [$ahb_reset getName], CONTROL write [$load getName] and [$load_n getName]"

# Taps on the SENSOR register: the selects of its next-state mux
set sensor0 [register "u_ahb.sensor\[0\]"]
set sensor_gate [driver [pin_net $sensor0 D]]
if {![string match AO32* [master_of $sensor_gate]]} { error "sensor\[0\] D gate is [master_of $sensor_gate]" }
set sensor_q [driver [pin_net $sensor_gate B1]]
set sensor_hold [pin_net $sensor_gate B2]
if {[pin_net $sensor_q A] ne [pin_net $sensor0 QN]} {
    set sensor_hold [pin_net $sensor_gate B1]
}
foreach pin {A1 A2 A3} {
    set cell [driver [pin_net $sensor_gate $pin]]
    if {[string match INV* [master_of $cell]] && [pin_net $cell A] eq $sensor_hold} { set sensor_load [pin_net $sensor_gate $pin] }
}
if {![info exists sensor_load]} { error "no load select on the sensor\[0\] D gate" }
puts "ECO taps: SENSOR load [$sensor_load getName], hold [$sensor_hold getName]"

# Taps on the read data register: the hold select that every hrdata D gate shares
set common [lsort -unique [dict values [inputs [driver [pin_net [register "u_ahb.hrdata\[0\]"] D]]]]]
for {set bit 1} {$bit < 32} {incr bit} {
    set nets [dict values [inputs [driver [pin_net [register "u_ahb.hrdata\[$bit\]"] D]]]]
    set shared {}
    foreach net $common {
        if {$net in $nets} { lappend shared $net }
    }
    set common $shared
}
if {[llength $common] != 1} { error "hrdata D gates share [llength $common] nets" }
set read_hold_inverter [driver [unbuffered [lindex $common 0]]]
if {![string match INV* [master_of $read_hold_inverter]]} { error "hrdata hold select is not an inverter's output" }
set read_load [pin_net $read_hold_inverter A]
puts "ECO taps: hrdata load or reset [$read_load getName]"

# Decode the served word for ID, CONTROL and STATUS. The read multiplexer's own
# decode is spread through synthesized gates, so the words are decoded again from
# the recorded address phase and the bus.
set history [lmap bit {0 1 2} { pin_net [register "u_ahb.record_history\[$bit\]"] QN }]
set word_n [lmap bit {0 1 2 3 4 5 6 7 8 9} { pin_net [register "u_ahb.phase_word\[$bit\]"] QN }]
set address [lmap bit {2 3 4 5 6 7 8 9 10 11} { port_core_net "haddr\[$bit\]" }]
set recorded [gate NAND3x1_ASAP7_75t_R u_ahb.eco1_recorded [list A [lindex $history 0] B [lindex $history 1] C [lindex $history 2]]]
set fresh [gate AND3x1_ASAP7_75t_R u_ahb.eco1_fresh [list A [lindex $history 0] B [lindex $history 1] C [lindex $history 2]]]
set word_high [gate AND5x1_ASAP7_75t_R u_ahb.eco1_word_high [list A [lindex $word_n 2] B [lindex $word_n 3] C [lindex $word_n 4] D [lindex $word_n 5] E [lindex $word_n 6]]]
set word_zero [gate AND4x1_ASAP7_75t_R u_ahb.eco1_word_zero [list A $word_high B [lindex $word_n 7] C [lindex $word_n 8] D [lindex $word_n 9]]]
set word0 [gate INVx1_ASAP7_75t_R u_ahb.eco1_word0 [list A [lindex $word_n 0]]]
set word1 [gate INVx1_ASAP7_75t_R u_ahb.eco1_word1 [list A [lindex $word_n 1]]]
set address_low [gate OR4x1_ASAP7_75t_R u_ahb.eco1_address_low [list A [lindex $address 2] B [lindex $address 3] C [lindex $address 4] D [lindex $address 5]]]
set address_high [gate OR4x1_ASAP7_75t_R u_ahb.eco1_address_high [list A [lindex $address 6] B [lindex $address 7] C [lindex $address 8] D [lindex $address 9]]]
set address_zero [gate NOR2x1_ASAP7_75t_R u_ahb.eco1_address_zero [list A $address_low B $address_high]]
set address0_n [gate INVx1_ASAP7_75t_R u_ahb.eco1_address0_n [list A [lindex $address 0]]]
set address1_n [gate INVx1_ASAP7_75t_R u_ahb.eco1_address1_n [list A [lindex $address 1]]]
set select {}
foreach word {id control status} recorded_bits [list [list [lindex $word_n 0] [lindex $word_n 1]] [list $word0 [lindex $word_n 1]] [list [lindex $word_n 0] $word1]] \
        address_bits [list [list $address0_n $address1_n] [list [lindex $address 0] $address1_n] [list $address0_n [lindex $address 1]]] {
    set from_record [gate AND3x1_ASAP7_75t_R u_ahb.eco1_recorded_$word [list A $word_zero B [lindex $recorded_bits 0] C [lindex $recorded_bits 1]]]
    set from_bus [gate AND3x1_ASAP7_75t_R u_ahb.eco1_address_$word [list A $address_zero B [lindex $address_bits 0] C [lindex $address_bits 1]]]
    dict set select $word [gate AO22x1_ASAP7_75t_R u_ahb.eco1_serve_$word [list A1 $recorded A2 $from_record B1 $fresh B2 $from_bus]]
}

# Add the threshold register, on the control register's scan enable. Its names keep
# the database's escapes of the brackets, as synthesis's registers have them.
set flop_master [master_of $control0]
set scan_enable [pin_net $control0 SE]
set threshold_next {}
set flops {}
for {set bit 0} {$bit < 12} {incr bit} {
    set name "u_ahb.threshold\\\[$bit\\\]\$_DFF_P_"
    set flop [odb::dbInst_create $block [$db findMaster $flop_master] $name]
    lappend added $flop
    lappend flops $flop
    set flop_q_n [odb::dbNet_create $block u_ahb.eco1_threshold_q_n_$bit]
    [$flop findITerm QN] connect $flop_q_n
    [$flop findITerm SE] connect $scan_enable
    set value [gate INVx1_ASAP7_75t_R u_ahb.eco1_threshold_$bit [list A $flop_q_n]]
    set next [gate AO22x1_ASAP7_75t_R u_ahb.eco1_threshold_next_$bit \
        [list A1 $load A2 [port_core_net "hwdata\[[expr {$bit + 4}]\]"] B1 $load_n B2 $value]]
    lappend threshold_next $next
    [$flop findITerm D] connect [gate AND2x2_ASAP7_75t_R u_ahb.eco1_threshold_d_$bit [list A $next B $ahb_reset]]
}

# Compare the reading that a read returns with the threshold: SENSOR's next value
# inverted, then the borrow of reading minus threshold rippled through majority gates
set reading_n {}
for {set bit 0} {$bit < 12} {incr bit} {
    set temperature_q_n [pin_net [register "u_sensor_if.reading_temperature\[$bit\]"] QN]
    set sensor_q_n [pin_net [register "u_ahb.sensor\[$bit\]"] QN]
    lappend reading_n [gate AO22x1_ASAP7_75t_R u_ahb.eco1_reading_n_$bit \
        [list A1 $sensor_load A2 $temperature_q_n B1 $sensor_hold B2 $sensor_q_n]]
}
set arrived [gate NAND2x1_ASAP7_75t_R u_ahb.eco1_reading_arrived [list A $sensor_hold B [pin_net [register "u_ahb.sensor\[24\]"] QN]]]
set borrow [gate AND2x2_ASAP7_75t_R u_ahb.eco1_borrow_1 [list A [lindex $reading_n 0] B [lindex $threshold_next 0]]]
for {set bit 1} {$bit < 12} {incr bit} {
    set borrow [gate MAJx2_ASAP7_75t_R u_ahb.eco1_borrow_[expr {$bit + 1}] \
        [list A [lindex $reading_n $bit] B [lindex $threshold_next $bit] C $borrow]]
}
set at_or_above [gate INVx1_ASAP7_75t_R u_ahb.eco1_at_or_above [list A $borrow]]
set any {}
foreach group {0 4 8} {
    lappend any [gate OR4x1_ASAP7_75t_R u_ahb.eco1_threshold_any_$group \
        [list A [lindex $threshold_next $group] B [lindex $threshold_next $group+1] C [lindex $threshold_next $group+2] D [lindex $threshold_next $group+3]]]
}
set threshold_set [gate OR3x1_ASAP7_75t_R u_ahb.eco1_threshold_nonzero [list A [lindex $any 0] B [lindex $any 1] C [lindex $any 2]]]
set over_temperature [gate AND3x1_ASAP7_75t_R u_ahb.eco1_over_temperature [list A $arrived B $threshold_set C $at_or_above]]

# Gate the hrdata D pins under the register's load condition (its load select with the reset)
foreach word {id control status} {
    dict set loaded $word [gate AND3x1_ASAP7_75t_R u_ahb.eco1_load_$word [list A $read_load B $ahb_reset C [dict get $select $word]]]
}
set loaded_id_n [gate NAND3x1_ASAP7_75t_R u_ahb.eco1_load_id_n [list A $read_load B $ahb_reset C [dict get $select id]]]
set gated {}
proc gate_d {bit master pins} {
    set flop [register "u_ahb.hrdata\[$bit\]"]
    set d [$flop findITerm D]
    set old [$d getNet]
    $d disconnect
    $d connect [gate $master u_ahb.eco1_hrdata_d_$bit [concat $pins [list [expr {[string match AND2* $master] || [string match OR2* $master] ? "A" : "B"}] $old]]]
    lappend ::gated $old
}
for {set bit 4} {$bit < 16} {incr bit} {
    gate_d $bit AO21x1_ASAP7_75t_R [list A1 [dict get $loaded control] A2 [lindex $threshold_next $bit-4]]
}
gate_d 2 AO21x1_ASAP7_75t_R [list A1 [dict get $loaded status] A2 $over_temperature]
gate_d 1 OR2x2_ASAP7_75t_R [list B [dict get $loaded id]]
gate_d 0 AND2x2_ASAP7_75t_R [list B $loaded_id_n]
puts "ECO cells: [llength $added] logic cells and flops"

# Place each new cell at the mean of the cells that it connects to, the new ones
# by a few rounds of averaging. Nets of more than 16 pins (scan enable, reset,
# bus) pull nothing.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new [dict create]
foreach cell $added { dict set new $cell 1 }
set position [dict create]
set pulls [dict create]
foreach cell $added {
    set fixed {}
    set moving {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            if {[dict exists $new $inst]} { lappend moving $inst } else { lappend fixed [centre $inst] }
        }
    }
    dict set pulls $cell [list $fixed $moving]
    dict set position $cell [centre $control0]
}
for {set round 0} {$round < 8} {incr round} {
    foreach cell $added {
        lassign [dict get $pulls $cell] fixed moving
        set points [concat $fixed [lmap inst $moving { dict get $position $inst }]]
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position $cell [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}

# Clear the fill from the area that the new cells will take, then legalise them
# into its free sites with every cell of release 1.1 locked
set xs [lmap cell $added { lindex [dict get $position $cell] 0 }]
set ys [lmap cell $added { lindex [dict get $position $cell] 1 }]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set cleared 0
foreach inst [$block getInsts] {
    set fill 0
    foreach pattern $fill_cells {
        if {[string match $pattern [master_of $inst]]} { set fill 1 }
    }
    if {!$fill} continue
    lassign [centre $inst] x y
    if {$x >= [lindex $window 0] && $x <= [lindex $window 2] && $y >= [lindex $window 1] && $y <= [lindex $window 3]} {
        odb::dbInst_destroy $inst
        incr cleared
    }
}
puts "ECO fill cleared: $cleared cells in a window of [lmap value $window { expr {$value / 1000.0} }] um"
foreach cell $added {
    $cell setLocation {*}[dict get $position $cell]
    $cell setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
foreach cell $added {
    lassign [dict get $position $cell] x y
    lassign [$cell getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "ECO placement: [llength $added] cells, farthest [expr {$moved / 1000.0}] um from its target"

# Hang each new flop on the nearest leaf of the hclk tree among the AHB registers'
# own leaves, which come straight from the clock port through buffers alone
set hclk_net [[$block findBTerm hclk] getNet]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match u_ahb.* [$inst getName]] || [dict exists $new $inst] || [$inst findITerm CLK] eq "NULL"} continue
    set leaf [pin_net $inst CLK]
    if {$leaf eq "NULL" || $leaf in $leaves} continue
    if {[unbuffered $leaf] eq $hclk_net} { lappend leaves $leaf }
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set sinks [dict create]
foreach flop $flops {
    set best ""
    foreach leaf $leaves {
        set reach [distance [centre $flop] [centre [driver $leaf]]]
        if {$best eq "" || $reach < $best} {
            set best $reach
            set nearest $leaf
        }
    }
    [$flop findITerm CLK] connect $nearest
    dict lappend sinks [$nearest getName] [$flop getName]
}
dict for {leaf names} $sinks {
    puts "ECO clock: [llength $names] flops on $leaf"
}

# Stitch the new flops into their chain as one stretch, between the two
# consecutive hclk flops where they add the least wire
set table [open $::env(FLOW_IN)/scan_chains.tsv]
set header [gets $table]
set rows {}
while {[gets $table line] >= 0} { lappend rows [split $line "\t"] }
close $table
set chain [lindex [lsearch -exact -inline -index 2 $rows [plain [$control0 getName]]] 0]
set order [lmap row [lsearch -exact -all -inline -index 0 $rows $chain] { lindex $row 2 }]
set flop_order [list [lindex $flops 0]]
set remaining [lrange $flops 1 end]
while {[llength $remaining]} {
    set best ""
    foreach flop $remaining {
        set reach [distance [centre [lindex $flop_order end]] [centre $flop]]
        if {$best eq "" || $reach < $best} {
            set best $reach
            set next $flop
        }
    }
    lappend flop_order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
}
set best ""
for {set index 0} {$index < [llength $order] - 1} {incr index} {
    if {![dict exists $by_name [lindex $order $index]] || ![dict exists $by_name [lindex $order $index+1]]} continue
    set before [dict get $by_name [lindex $order $index]]
    set after [dict get $by_name [lindex $order $index+1]]
    if {[$before findITerm CLK] eq "NULL" || [$after findITerm CLK] eq "NULL"} continue
    if {[unbuffered [pin_net $before CLK]] ne $hclk_net || [unbuffered [pin_net $after CLK]] ne $hclk_net} continue
    set forward [expr {[distance [centre $before] [centre [lindex $flop_order 0]]] + [distance [centre [lindex $flop_order end]] [centre $after]]}]
    set backward [expr {[distance [centre $before] [centre [lindex $flop_order end]]] + [distance [centre [lindex $flop_order 0]] [centre $after]]}]
    set cost [expr {min($forward, $backward) - [distance [centre $before] [centre $after]]}]
    if {$best eq "" || $cost < $best} {
        set best $cost
        set at $index
        set reverse [expr {$backward < $forward}]
    }
}
if {$best eq ""} { error "chain $chain has no two consecutive hclk flops" }
if {$reverse} { set flop_order [lreverse $flop_order] }
set after [dict get $by_name [lindex $order $at+1]]
set link [pin_net $after SI]
foreach flop $flop_order {
    [$flop findITerm SI] connect $link
    set link [pin_net $flop QN]
}
[$after findITerm SI] disconnect
[$after findITerm SI] connect $link
set order [concat [lrange $order 0 $at] [lmap flop $flop_order { plain [$flop getName] }] [lrange $order $at+1 end]]
set table [open $out/scan_chains.tsv w]
puts $table $header
foreach row $rows {
    if {[lindex $row 0] != $chain} {
        puts $table [join $row "\t"]
    } elseif {[lindex $row 1] == 1} {
        set position 0
        foreach name $order { puts $table [join [list $chain [incr position] $name] "\t"] }
    }
}
close $table
puts "ECO scan: chain $chain grows to [llength $order] flops, the stretch between [lindex $order $at] and [plain [$after getName]]"

# The pins that the change adds or feeds: new flops' data and scan inputs, the
# flop after the stretch, and the gated hrdata D pins
set checked {}
foreach flop $flops {
    lappend checked [$flop findITerm D] [$flop findITerm SI]
}
lappend checked [$after findITerm SI]
foreach bit {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend checked [[register "u_ahb.hrdata\[$bit\]"] findITerm D]
}
proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc slack {iterm side corner} {
    set pin [get_pins [pin_name $iterm]]
    set worst ""
    foreach edge {rise fall} {
        set value [get_property $pin slack_${side}_${edge}]
        if {$value ne "" && ($worst eq "" || $value < $worst)} { set worst $value }
    }
    return $worst
}
proc report_new_paths {label} {
    set setup ""
    set hold ""
    foreach iterm $::checked {
        set late [slack $iterm max slow]
        set early [slack $iterm min fast]
        if {$late ne "" && ($setup eq "" || $late < $setup)} { set setup $late }
        if {$early ne "" && ($hold eq "" || $early < $hold)} { set hold $early }
    }
    puts [format "ECO new paths, %s: setup %.1f ps at SS, hold %.1f ps at FF" $label $setup $hold]
}

# Pad each new path that misses hold at FF with delay cells ahead of its pin.
# Only these pins are repaired, so no path of release 1.1 changes.
set hold_target 10.0
set hold_cell HB2xp67_ASAP7_75t_R
set padded 0
proc pad_hold {} {
    foreach iterm $::checked {
        for {set round 0} {$round < 8} {incr round} {
            set early [slack $iterm min fast]
            if {$early eq "" || $early >= $::hold_target} break
            lassign [centre [$iterm getInst]] x y
            set dbu [$::block getDbUnitsPerMicron]
            set cell [insert_buffer -buffer_cell $::hold_cell -load_pins [get_pins [pin_name $iterm]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name u_ahb.eco1_hold_cell -net_name u_ahb.eco1_hold_net]
            set inst [$::block findInst [get_full_name $cell]]
            lappend ::added $inst
            dict set ::new $inst 1
            incr ::padded
        }
    }
}
estimate_parasitics -placement
report_new_paths "placed"
pad_hold
puts "ECO hold cells on the new paths: $padded"
report_new_paths "placed, padded"

# Legalise the hold cells among locked cells of release 1.1 and the new ones
proc legalise {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalise

# Route again only the nets of the new cells, the tapped nets among them
proc touched_nets {} {
    set nets {}
    foreach cell $::added {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    lsort -unique $nets
}
set rerouted [touched_nets]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "ECO route: [llength $rerouted] nets routed again, [route_violations $out/eco_drc.rpt] violations left"

# Fill the cleared rows and connect the supplies of every new cell
filler_placement $fill_cells
global_connect
check_placement -verbose

# Time the routed change on extracted parasitics, each corner read on its own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $out/eco.spef }
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_new_paths "routed, extracted"
report_corners "ECO 1, routed and extracted" $out/eco_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical.rpt
set channel [open $out/eco_electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
puts "ECO electrical: $violations violations of slew, capacitance or fanout"

# Write the ECO layout and its netlist without physical-only cells
write_db $out/eco.odb
write_def $out/final/$design_top.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [concat $tap_master $fill_cells] {
            if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final/$design_top.v
set channel [open $out/eco_summary.rpt a]
puts $channel "cells_added [llength $added]"
puts $channel "hold_cells $padded"
puts $channel "nets_routed_again [llength $rerouted]"
close $channel
puts "ECO done: [llength $added] cells added, of which $padded hold cells, [llength $rerouted] nets routed again"
