# Layout picture

source scripts/layout_views.tcl

# Draw every cell and, in a routed DEF, the signal wires; supply nets only when asked.
# The detailed view is needed at this scale, or the standard cells are left out.
set power [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
set options [list [list Nets/Power $power] [list Nets/Ground $power] {Tracks/Pref false} {{Tracks/Non Pref} false} \
    {{Misc/Detailed view} true} {Misc/Instances/Names false} {Misc/Instances/Pins false} {{Misc/Scale bar} true}]
set arguments {}
foreach option $options { lappend arguments -display_option $option }
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width {*}$arguments $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG), $width pixels wide"
