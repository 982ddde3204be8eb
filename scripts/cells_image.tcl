# Named cells in the layout

source scripts/layout_views.tcl

# Highlight the cells whose names the change gave them, in the GUI only
if {![gui::enabled]} { error "the picture needs openroad -gui (with QT_QPA_PLATFORM=offscreen)" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(IMAGE_CELLS)
set count 0
set box {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $pattern $name]} continue
    gui::highlight_inst [$inst getName] 0
    incr count
    set bbox [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
        set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
                      [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
    }
}
if {$count == 0} { error "no cell matches $pattern" }
puts "Highlighted $count cells"

# Frame them with a margin, or frame the die with IMAGE_FRAME=die, and draw the cells alone, without wires
set margin [expr {5.0 * $dbu}]
set area [lmap value $box offset [list -$margin -$margin $margin $margin] { expr {($value + $offset) / double($dbu)} }]
if {[info exists ::env(IMAGE_FRAME)] && $::env(IMAGE_FRAME) eq "die"} {
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
}
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend options -display_option [list Layers/[$layer getName] false] }
}
foreach option [list {Nets/Power false} {Nets/Ground false} {Tracks/Pref false} {{Tracks/Non Pref} false} \
        {{Misc/Detailed view} true} {Misc/Instances/Names false} {Misc/Instances/Pins false} {{Misc/Scale bar} true} \
        {{Instances/Physical/Fill cell} false} {Instances/Physical/Welltap false}] {
    lappend options -display_option $option
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -area $area -width $width {*}$options $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG), [join [lmap value $area { format %.1f $value }] { }] um"
