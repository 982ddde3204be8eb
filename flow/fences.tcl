# Fenced port cells

# Put the top-level cells on the nets of matching ports into a fence's group
proc fence_port_cells {group_name pattern} {
    set block [ord::get_db_block]
    set group [$block findGroup $group_name]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match u_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr count
        }
    }
    return $count
}

# Put the buffers that repair adds in front of a fence's cells into that fence's group.
# Left out, they were legalised outside the fence, up to 60 um from their loads, and
# 34 scan enable and repair nets inside the placement unit missed the slew limit.
# With clock set, take the clock tree's buffers instead, from the leaves up, each moved
# to the centre of its loads: in run release-04 the legaliser had put every clock buffer
# of the unit on the fence's edges, one leaf 40 um from its 23 registers, whose clock
# slew at TT was 64.9 ps against the 60 ps limit.
proc fence_buffers {group_name {clock 0}} {
    set block [ord::get_db_block]
    set group [$block findGroup $group_name]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set count 0
    set added 1
    while {$added} {
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([$output getSigType] eq "CLOCK") != $clock} continue
            set xs {}
            set ys {}
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load_group [[$iterm getInst] getGroup]
                if {$load_group eq "NULL" || [$load_group getName] ne $group_name} { set xs {}; break }
                set load_box [[$iterm getInst] getBBox]
                lappend xs [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
                lappend ys [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
            }
            if {![llength $xs] || [llength [$output getBTerms]]} continue
            if {$clock} {
                set cell [$inst getBBox]
                set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$cell getDX] / 2}]
                set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$cell getDY] / 2}]
                $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - [$cell getDX])}] \
                    [expr {min(max($y, [$box yMin]), [$box yMax] - [$cell getDY])}]
            }
            $group addInst $inst
            incr count
            set added 1
        }
    }
    return $count
}
