# WIRES
# A net with two or more pins and no wire is open: the incremental router of
# an ECO round routes only the nets that changed in its own session, and a net
# that an earlier session made is skipped unless it is made again there
# (flow/eco.tcl, Trim nets). Each ECO round and the load stage end with this
# list and stop the flow if it is not empty.
proc unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} continue
        if {[$net getWire] ne "NULL"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2} {
            lappend names [$net getName]
        }
    }
    return [lsort $names]
}

proc require_wires {stage} {
    set names [unwired_nets]
    puts "$stage: [llength $names] nets with pins and no wire"
    if {[llength $names]} {
        error "$stage: [llength $names] nets with pins and no wire: [join [lrange $names 0 19] {, }]"
    }
}
