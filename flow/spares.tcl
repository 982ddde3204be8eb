# Spare cells

source flow/load.tcl

set out $::env(FLOW_OUT)
read_db $::env(FLOW_IN)/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Free spans of each row, in site steps from the die's west edge. The rows are already
# cut around the macros, their halos and the monitor's keep-out, and the taps, end caps,
# hard blockages and other fixed cells take their sites out too.
set site_width 0
set row_height 0
set free [dict create]
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [expr {[$box xMin] / $site_width}] [expr {[$box xMax] / $site_width}] [$row getOrient]]
}

proc take_sites {y x0 x1} {
    global free
    if {![dict exists $free $y]} return
    set spans {}
    foreach span [dict get $free $y] {
        lassign $span start end orient
        if {$x1 <= $start || $x0 >= $end} {
            lappend spans $span
            continue
        }
        if {$x0 > $start} { lappend spans [list $start $x0 $orient] }
        if {$x1 < $end} { lappend spans [list $x1 $end $orient] }
    }
    dict set free $y $spans
}

# Take out the sites under a box, in each row that it crosses
proc take_box {box} {
    global free site_width row_height
    set x0 [expr {[$box xMin] / $site_width}]
    set x1 [expr {([$box xMax] + $site_width - 1) / $site_width}]
    dict for {y spans} $free {
        if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
        take_sites $y $x0 $x1
    }
}

set taken 0
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    take_box [$inst getBBox]
    incr taken
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    take_box [$blockage getBBox]
    incr taken
}
puts "Spare sites: [dict size $free] rows, $taken fixed cells and blockages taken out"

# One group: a lower and an upper row of 56 sites each
set lower_row {flop SDFHx1_ASAP7_75t_R nand2_a NAND2x2_ASAP7_75t_R nor2_a NOR2x2_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R}
set upper_row {inv_a INVx2_ASAP7_75t_R inv_b INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
               nand2_b NAND2x2_ASAP7_75t_R nor2_b NOR2x2_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R}

proc row_sites {cells} {
    global db site_width
    set width 0
    foreach {function master} $cells { incr width [[$db findMaster $master] getWidth] }
    expr {$width / $site_width}
}
set group_sites [expr {max([row_sites $lower_row], [row_sites $upper_row])}]

# Give a group's sites back to its two rows
proc give_sites {y x0 x1 orient} {
    global free
    set spans [lsort -integer -index 0 [concat [dict get $free $y] [list [list $x0 $x1 $orient]]]]
    set merged {}
    foreach span $spans {
        set last [lindex $merged end]
        if {$last ne "" && [lindex $last 1] == [lindex $span 0] && [lindex $last 2] eq [lindex $span 2]} {
            lset merged end 1 [lindex $span 1]
        } else {
            lappend merged $span
        }
    }
    dict set free $y $merged
}

# Sample the free sites of a grid cell: the centres of each span's end sites and of
# every sample_step-th site between, in database units
proc cell_sites {x0 y0 x1 y1} {
    global free site_width row_height sample_step
    set points {}
    dict for {y spans} $free {
        set centre_y [expr {$y + $row_height / 2}]
        if {$centre_y < $y0 || $centre_y >= $y1} continue
        foreach span $spans {
            set first [expr {max([lindex $span 0], int(ceil(double($x0) / $site_width - 0.5)))}]
            set last [expr {min([lindex $span 1] - 1, int(ceil(double($x1) / $site_width - 0.5)) - 1)}]
            for {set site $first} {$site < $last} {incr site $sample_step} {
                lappend points [list [expr {($site + 0.5) * $site_width}] $centre_y]
            }
            if {$last >= $first} { lappend points [list [expr {($last + 0.5) * $site_width}] $centre_y] }
        }
    }
    return $points
}

# The window of two adjacent rows with group_sites free sites in both for a group at grid
# point (x, y) that must itself reach the given sites. With no such sites it is the window
# nearest the grid point. Otherwise the windows that reach them all within reach_limit are
# taken first, the nearest of them, and failing that the one that reaches the farthest best.
# The farthest of the sites from a centre at u = x + y, v = x - y lies
# max(u_max - u, u - u_min, v_max - v, v - v_min) away.
proc best_window {x y points} {
    global free site_width row_height group_sites reach_limit
    set half [expr {$group_sites * $site_width / 2.0}]
    if {[llength $points]} {
        set us [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
        set vs [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
        lassign [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]] \
            u_min u_max v_min v_max
    }
    set best {}
    set best_cost {Inf Inf}
    dict for {lower spans} $free {
        set upper [expr {$lower + $row_height}]
        if {![dict exists $free $upper]} continue
        set centre_y [expr {double($upper)}]
        set dy [expr {abs($centre_y - $y)}]
        if {[llength $points]} {
            set late [expr {max($u_max - $centre_y, $v_max + $centre_y)}]
            set early [expr {min($u_min - $centre_y, $v_min + $centre_y)}]
            set target [expr {max(min($x, $early + $reach_limit), $late - $reach_limit)}]
        } else {
            set target $x
        }
        foreach a $spans {
            foreach b [dict get $free $upper] {
                set start [expr {max([lindex $a 0], [lindex $b 0])}]
                set end [expr {min([lindex $a 1], [lindex $b 1])}]
                if {$end - $start < $group_sites} continue
                set left [expr {min(max(round(($target - $half) / $site_width), $start), $end - $group_sites)}]
                set centre_x [expr {$left * $site_width + $half}]
                set miss 0.0
                if {[llength $points]} { set miss [expr {max(max($late - $centre_x, $centre_x - $early) - $reach_limit, 0.0)}] }
                set shift [expr {abs($centre_x - $x) + $dy}]
                if {$miss < [lindex $best_cost 0] || ($miss == [lindex $best_cost 0] && $shift < [lindex $best_cost 1])} {
                    set best_cost [list $miss $shift]
                    set best [list $left $lower [lindex $a 2] [lindex $b 2] $centre_x $centre_y]
                }
            }
        }
    }
    if {$best eq ""} { error "no free window of $group_sites sites for the grid point ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
    concat $best $best_cost
}

# Take or give back a group's window
proc reserve {window take} {
    global row_height group_sites
    lassign $window left lower lower_orient upper_orient
    set upper [expr {$lower + $row_height}]
    if {$take} {
        take_sites $lower $left [expr {$left + $group_sites}]
        take_sites $upper $left [expr {$left + $group_sites}]
    } else {
        give_sites $lower $left [expr {$left + $group_sites}] $lower_orient
        give_sites $upper $left [expr {$left + $group_sites}] $upper_orient
    }
}

# Place a row of a group from its west end, each cell in the row's own orientation
proc place_row {group cells x y orient} {
    global block db
    set insts {}
    foreach {function master} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$function]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend insts $inst
        incr x [[$db findMaster $master] getWidth]
    }
    return $insts
}

# Tie every gate input and the flop's data input low. The flop sits on clk and on the
# scan enable with its scan input on its own output, as every flop does until the
# scan stage stitches the chains and the clock stage builds the tree.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
proc wire_group {group insts} {
    global block clock_net enable_net
    set low [odb::dbNet_create $block spare_${group}_low]
    foreach inst $insts {
        if {[string match *_tielo [$inst getName]]} { [$inst findITerm L] connect $low }
    }
    foreach inst $insts {
        if {[string match *_flop [$inst getName]]} {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $enable_net
            set output [odb::dbNet_create $block spare_${group}_qn]
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $output
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
    }
    $low setDoNotTouch 1
}

# First place each group at the free window nearest its grid point. Then move a group
# where some sites of its own cell lie beyond reach of every other group: toward them, as
# little as the reach allows. Sites are sampled every sample_step sites, so the limit keeps
# back the largest error of the sample.
set sample_step 8
set reach_limit [expr {$spare_reach * $dbu - $sample_step * $site_width / 2}]
set column_pitch [expr {double([[$block getDieArea] dx]) / $spare_columns}]
set row_pitch [expr {double([[$block getDieArea] dy]) / $spare_rows}]
set groups {}
set cell_points [dict create]
set windows [dict create]
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set group [format "c%02dr%d" $column $row]
        lappend groups $group
        dict set grid_point $group [list [expr {round(($column + 0.5) * $column_pitch)}] [expr {round(($row + 0.5) * $row_pitch)}]]
        dict set cell_points $group [cell_sites [expr {$column * $column_pitch}] [expr {$row * $row_pitch}] \
            [expr {($column + 1) * $column_pitch}] [expr {($row + 1) * $row_pitch}]]
    }
}
foreach group $groups {
    set window [best_window {*}[dict get $grid_point $group] {}]
    reserve $window 1
    dict set windows $group $window
}
foreach group $groups {
    lassign [dict get $grid_point $group] x y
    set neighbours {}
    foreach other $groups {
        lassign [dict get $windows $other] - - - - other_x other_y
        if {$other ne $group && abs($other_x - $x) + abs($other_y - $y) < 3 * $reach_limit} { lappend neighbours [list $other_x $other_y] }
    }
    set lonely {}
    foreach point [dict get $cell_points $group] {
        lassign $point site_x site_y
        set covered 0
        foreach centre $neighbours {
            if {abs([lindex $centre 0] - $site_x) + abs([lindex $centre 1] - $site_y) <= $reach_limit} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend lonely $point }
    }
    if {![llength $lonely]} continue
    set first [dict get $windows $group]
    reserve $first 0
    set window [best_window $x $y $lonely]
    reserve $window 1
    dict set windows $group $window
    if {[lrange $window 0 1] ne [lrange $first 0 1]} {
        puts [format "Spare group %s: moved for %d sampled sites that no other group reaches, %.2f um beyond reach after it" \
            $group [llength $lonely] [expr {[lindex $window 6] / double($dbu)}]]
    }
}

# Place and wire the groups
set spare_cells {}
set shifts {}
foreach group $groups {
    lassign [dict get $windows $group] left lower lower_orient upper_orient centre_x centre_y miss shift
    set x0 [expr {$left * $site_width}]
    set insts [concat [place_row $group $lower_row $x0 $lower $lower_orient] \
        [place_row $group $upper_row $x0 [expr {$lower + $row_height}] $upper_orient]]
    wire_group $group $insts
    lappend spare_cells {*}$insts
    lappend shifts $shift
    if {$shift > 2 * $dbu} {
        puts [format "Spare group %s: %.2f um off its grid point, at (%.3f, %.3f)" $group [expr {$shift / double($dbu)}] \
            [expr {$x0 / double($dbu)}] [expr {$lower / double($dbu)}]]
    }
}

# Fix every spare cell (FIXED in DEF), and keep repair off it
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# Keep the revision field of ID on its own tie cells
set revision_ties 0
foreach inst [$block getInsts] {
    if {![string match u_ahb*g_revision*u_cell [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr revision_ties
}
if {$revision_ties != 8} { error "found $revision_ties tie cells of the ID revision field, where 8 are planned" }
global_connect

# Report the count, the area and the utilization with the spares
set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set die [$block getDieArea]
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
puts [format "Spare cells: %d in %d groups, %.1f um2, largest move %.2f um" [llength $spare_cells] \
    [llength $groups] $spare_area [expr {[tcl::mathfunc::max {*}$shifts] / double($dbu)}]]
puts [format "Utilization with the spares: %.2f%%" [expr {100.0 * $used / $die_area}]]

write_db $out/spares.odb
write_def $out/spares.def
