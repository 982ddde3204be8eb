# Technology, cells and views

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef $::env(FLOW_VIEWS)/fakeregfile_128x64.lef
read_lef views/thermal_monitor.lef

# Read the timing views of one corner, or of several for repair (FLOW_CORNERS="SS FF")
proc read_corner_views {tag args} {
    global platform_dir
    set nldm $platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$args $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$args $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty {*}$args $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$args $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$args $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty {*}$args $nldm/$macro.lib
    }
    read_liberty {*}$args views/thermal_monitor_[string tolower $tag].lib
}

array set corner_name {SS slow FF fast TT typical}
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
    set corner_tags $::env(FLOW_CORNERS)
    define_corners {*}[lmap tag $corner_tags { set corner_name($tag) }]
    foreach tag $corner_tags { read_corner_views $tag -corner $corner_name($tag) }
} else {
    set corner_tags [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
    read_corner_views $corner_tags
}
set corner_tag [lindex $corner_tags 0]

set_thread_count $thread_count

# Spare flops are do-not-touch but for the steps that wire their clock, scan and enable pins
proc spare_flops_do_not_touch {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} { $inst setDoNotTouch $value }
    }
}
