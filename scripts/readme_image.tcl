# README layout picture

source scripts/layout_views.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the fence and the two station regions
proc region_box {name} {
    global block dbu
    set region [$block findRegion $name]
    if {$region eq "NULL"} { error "no region $name in the DEF" }
    set box [lindex [$region getBoundaries] 0]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set fence [region_box placement_unit]
set west [region_box station_west]
set east [region_box station_east]
puts "Fence [join $fence { }], stations [join $west { }] and [join $east { }]"

# Draw each region as an obstruction on a layer of its own, which gives it that
# layer's colour. The database is only drawn, never written.
proc draw_box {layer_name box} {
    global block dbu
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}
draw_box M6 $fence
draw_box Pad $west
draw_box Pad $east
draw_box Pad [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]

# Highlight the macros, the monitor and the cells of the placement unit and the stations.
# Highlights exist only in the GUI, so run openroad with -gui, offscreen if need be.
if {![gui::enabled]} { error "the picture needs openroad -gui (with QT_QPA_PLATFORM=offscreen)" }
set counts [dict create sram 0 monitor 0 placement 0 station 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match fakeram_* $master] || [string match fakeregfile_* $master]} {
        set group sram
    } elseif {$name eq "u_sensor"} {
        set group monitor
    } elseif {[string match u_placement.* $name]} {
        set group placement
    } elseif {[string match u_tx_station_* $name]} {
        set group station
    } else {
        continue
    }
    gui::highlight_inst $name [dict get {sram 0 monitor 1 placement 2 station 3} $group]
    dict incr counts $group
}
dict for {group count} $counts {
    if {$count == 0} { error "no $group instance in the DEF" }
}
puts "Highlighted: $counts"

# Leave out routing, supplies and tracks; a few long supply straps still show as thin lines
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        set visible [expr {[$layer getName] in {M6 Pad}}]
        lappend options [list Layers/[$layer getName] $visible]
    }
}
lappend options {Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Clock false} \
    {Tracks/Pref false} {{Tracks/Non Pref} false} {Misc/Instances/Names false} {Misc/Instances/Pins false} \
    {{Misc/Scale bar} false} {Misc/Regions false} {Blockages/Placement false} {{Shape Types/Pins} false} \
    {{Instances/Physical/Fill cell} false} {Instances/Physical/Welltap false}
set arguments {}
foreach option $options { lappend arguments -display_option $option }

# Legend below the die, each entry after the last by its text's length
set legend_x 4.0
foreach {text color} {"SRAM macros" green "thermal monitor" yellow "placement unit fence" cyan "feedthrough band and stations" magenta} {
    add_label -position [list $legend_x -6.0] -anchor "left center" -color $color -size 14 $text
    set legend_x [expr {$legend_x + 3.9 * [string length $text] + 22.0}]
}

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]
save_image -width $width -area [list -2.0 -12.0 [expr {$die_width + 2.0}] [expr {$die_height + 2.0}]] \
    {*}$arguments $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG), $width pixels wide"
