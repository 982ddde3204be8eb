# Port buffers

# Give a port a buffer of its own at its pin. The port keeps its net, which then
# carries the buffer alone, and the block's own pins move to a new net on the far
# side: an input's loads behind the buffer's output, an output's driver and the
# block's other loads of that signal ahead of its input. A port whose net already
# holds a single buffer the right way round keeps it. Returns the buffer.
proc isolate_port {bterm master} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set iterms [$net getITerms]
    set buffer ""
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        set pin [expr {$input ? "A" : "Y"}]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} { set buffer $inst }
    }

    if {$buffer eq ""} {
        set name [string map {[ _ ] ""} [$bterm getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$name]
        set core [odb::dbNet_create $block port_core_$name]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $core
        }
        foreach other [$net getBTerms] {
            if {$other ne $bterm} { $other connect $core }
        }
        [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $net
        [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $core
    }

    # Stand the buffer at the pin, just inside the die
    set die [$block getDieArea]
    set cell [$buffer getBBox]
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x - [$cell getDX] / 2, [$die xMin]), [$die xMax] - [$cell getDX])}]
    set y [expr {min(max($y - [$cell getDY] / 2, [$die yMin]), [$die yMax] - [$cell getDY])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    return $buffer
}

# Buffer every signal port but the clocks
proc isolate_ports {master skip} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
        lappend buffers [isolate_port $bterm $master]
    }
    return $buffers
}

# The net on the block's side of a port's buffer
proc port_core_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    set pin [expr {[[$buffer findITerm A] getNet] eq $net ? "Y" : "A"}]
    [$buffer findITerm $pin] getNet
}
