# Hand-off views

source flow/load.tcl

set out $::env(FLOW_OUT)
set part $::env(HANDOFF_PART)
file mkdir $out
if {[info exists ::env(HANDOFF_THREADS)]} {
    set_thread_count $::env(HANDOFF_THREADS)
}
read_db $::env(FLOW_IN)/eco.odb
set block [ord::get_db_block]

# The rectangles of the die that none of the windows covers, in vertical slabs
proc outside_windows {width height windows} {
    set xs [list 0 $width]
    foreach window $windows { lappend xs [lindex $window 0] [lindex $window 2] }
    set xs [lsort -integer -unique $xs]
    set rects {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} { lappend spans [list $y1 $y2] }
        }
        set bottom 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $bottom} { lappend rects [list $left $bottom $right $y1] }
            set bottom [expr {max($bottom, $y2)}]
        }
        if {$bottom < $height} { lappend rects [list $left $bottom $right $height] }
    }
    return $rects
}

# Cut a window two routing pitches wider than the pin out of the obstruction of each pin's
# layer. The abstract blocks every layer in use over the whole die, pins included, and
# OpenROAD's router then finds no access point on the block's pins (DRT-0073). In a test
# top a window of one spacing was still refused and two pitches routed clean.
proc open_pin_windows {path block} {
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set windows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set space [expr {2 * [$layer getPitch]}]
                dict lappend windows [$layer getName] [list [expr {max(0, [$box xMin] - $space)}] \
                    [expr {max(0, [$box yMin] - $space)}] [expr {min($width, [$box xMax] + $space)}] \
                    [expr {min($height, [$box yMax] + $space)}]]
            }
        }
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set kept {}
    set in_obstructions 0
    set skipping 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} { set in_obstructions 1 }
        if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set skipping [dict exists $windows $name]
            lappend kept $line
            if {$skipping} {
                foreach rect [outside_windows $width $height [dict get $windows $name]] {
                    lappend kept "     RECT  [join [lmap value $rect { expr {double($value) / $units} }]] ;"
                }
            }
            continue
        }
        if {$in_obstructions && [string trim $line] eq "END"} { set in_obstructions 0 }
        if {$skipping && [regexp {^\s*RECT\s} $line]} continue
        set skipping 0
        lappend kept $line
    }
    set stream [open $path w]
    puts -nonewline $stream [join $kept "\n"]
    close $stream
    return [dict size $windows]
}

# Abstract and netlists
if {$part eq "SS"} {
    # Keep the supply pins on the mesh's top two layers. The grid's rails and straps also
    # end on the die edge on M1, M2, M5 and M6, and the DEF lists those ends as supply pins,
    # which the top must not take for connections. The session is never saved.
    set dropped 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni {M8 M9}} {
                    odb::dbBox_destroy $box
                    incr dropped
                }
            }
        }
    }
    puts "Supply pin shapes below M8 left out of the abstract: $dropped"
    write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
    puts "Pin windows cut on [open_pin_windows $out/$design_top.lef $block] layers of the abstract"

    # Leave out every cell without a signal pin (fill, decaps, taps)
    set masters {}
    foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
    set physical {}
    dict for {name master} $masters {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical $name }
    }
    set physical [lsort $physical]
    puts "Physical-only cells: [join $physical {, }]"
    write_verilog -remove_cells $physical $out/$design_top.v
    write_verilog -include_pwr_gnd $out/${design_top}_physical.v
}

# Extract the routed metal. The kit has one model in its rules, which the flow takes
# for both its slow and its fast corner, so both SPEF files describe the same parasitics.
array set extraction_corner {SS slow FF fast}
if {[info exists extraction_corner($part)]} {
    define_process_corner -ext_model_index 0 $extraction_corner($part)
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${design_top}_$part.spef
    puts "SPEF written for the $extraction_corner($part) corner"
}

# Read the parasitics ahead of the constraints, which measure the clock tree for the port budgets
if {$part eq "FF"} {
    read_spef $out/${design_top}_FF.spef
} else {
    read_spef $out/${design_top}_SS.spef
}
set ::clock_tree_built 1

# Constraints of each mode, as the timer reads them
if {$part in {func shift}} {
    read_sdc constraints/$part.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/$design_top.$part.sdc
    puts "Constraints written for mode $part"
    exit
}

# Timing model of this corner. The constraints leave out the port driver, which the
# model would otherwise count into every arc of the clock ports.
set ::views_without_driver 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$part $out/${design_top}_$part.lib
puts "Timing model written for $part"
