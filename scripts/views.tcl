# Timing views of one corner

# The kit's cell views of a corner, the macros' and the monitor's. The kit gives each
# SRAM and register file one view, at typical conditions (tt_1.0_25.0), which is the TT
# view and stands in at SS and FF.
proc corner_views {platform_dir corner} {
    set nldm $platform_dir/lib/NLDM
    set views {}
    foreach vt {LVT RVT SLVT} {
        lappend views $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend views $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend views $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend views $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend views $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        lappend views $nldm/$macro.lib
    }
    lappend views views/thermal_monitor_[string tolower $corner].lib
    return $views
}

# Drop the condition on the clock gates' falling GCLK arc, in a copy under work. In shift
# mode SE is held at 1, and the timer then passes no rising edge through the gate, so its
# registers lose their clock.
proc clock_gate_view {path work} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set pattern {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";[^\n]*\n}
    if {![regsub -all $pattern $text {\1} text]} {
        return $path
    }
    file mkdir $work
    set copy $work/[file tail $path]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    return $copy
}
