# Clock tree figures

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CLOCK_MODE)
set corners {SS FF}

# Stop at once on a missing input
set inputs [list $::env(CLOCK_DEF) constraints/$mode.sdc]
if {$::env(CLOCK_SPEF_DIR) ne ""} {
    foreach corner $corners { lappend inputs $::env(CLOCK_SPEF_DIR)/$corner.spef }
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL $path is missing"
        exit 1
    }
}

# Read the technology, cells and views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef views/thermal_monitor.lef

# Read each corner's timing views, without the kit's known complaints
suppress_message STA 1111
suppress_message STA 1212
define_corners {*}$corners
source scripts/views.tcl
foreach corner $corners {
    foreach view [corner_views $platform_dir $corner] {
        if {[string match *_SEQ_* $view]} {
            set view [clock_gate_view $view $::env(CLOCK_WORK)]
        }
        read_liberty -corner $corner $view
    }
}

read_def $::env(CLOCK_DEF)

# Read the sign-off parasitics of each corner, or estimate them on a placed layout
if {$::env(CLOCK_SPEF_DIR) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CLOCK_SPEF_DIR)/$corner.spef
    }
    set parasitics "SPEF"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Constrain the mode. Its port budgets are taken before the tree, because they move
# no clock arrival and would time the whole design once for each interface.
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# Collect each clock pin's rising arrivals by clock and corner, early and late
proc pin_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [$path tag] index corner bound clock mark
            if {$mark ne "^" || [string first "(clock" [$path tag]] < 0} continue
            set time [sta::time_sta_ui [$path arrival]]
            set key [list $clock $corner $side]
            if {![dict exists $found $key]} {
                dict set found $key $time
            } elseif {$side eq "min"} {
                dict set found $key [expr {min($time, [dict get $found $key])}]
            } else {
                dict set found $key [expr {max($time, [dict get $found $key])}]
            }
        }
        $paths finish
    }
    return $found
}

# Take each arrival midway between early and late, so that the derates cancel
set arrivals {}
set unmeasured 0
foreach pin [all_registers -clock_pins] {
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
    set found [pin_arrivals $pin]
    if {![dict size $found]} {
        incr unmeasured
        if {$unmeasured <= 5} { puts "NO ARRIVAL [get_full_name $pin]" }
        continue
    }
    foreach clock [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]] {
        foreach corner $corners {
            if {![dict exists $found [list $clock $corner min]] || ![dict exists $found [list $clock $corner max]]} {
                incr unmeasured
                if {$unmeasured <= 5} { puts "NO ARRIVAL AT $corner [get_full_name $pin]" }
                continue
            }
            set time [expr {([dict get $found [list $clock $corner min]] + [dict get $found [list $clock $corner max]]) / 2.0}]
            dict lappend arrivals [list $clock $corner $kind] [list $time [get_full_name $pin]]
        }
    }
}

# Write one row for each clock, corner and kind of sink
set table [open $::env(CLOCK_TABLE) a]
foreach clock [lmap clock_object [all_clocks] {get_name $clock_object}] {
    foreach corner $corners {
        foreach kind {register macro} {
            set key [list $clock $corner $kind]
            if {![dict exists $arrivals $key]} {
                if {$kind eq "register"} {
                    incr unmeasured
                    puts "NO REGISTERS ON $clock AT $corner"
                }
                continue
            }
            set sorted [lsort -real -index 0 [dict get $arrivals $key]]
            lassign [lindex $sorted 0] earliest first_pin
            lassign [lindex $sorted end] latest last_pin
            set times [lmap entry $sorted {lindex $entry 0}]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set row [list $mode $corner $clock $kind [llength $times] [format %.1f $earliest] [format %.1f $latest] \
                [format %.1f [expr {$latest - $earliest}]] [format %.1f $mean] $parasitics]
            puts $table [join $row \t]
            puts "CLOCK [join $row {  }]"
            puts "      earliest at $first_pin, latest at $last_pin"
        }
    }
}
close $table

if {$unmeasured} {
    puts "FAIL $unmeasured clock pins or clocks have no arrival"
    exit 1
}
puts "Clock tree measured in mode $mode"
