source flow/lib.tcl
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build_dir/6_final.odb"}]
set limit [expr {[info exists ::env(SPARES_LIMIT)] ? $::env(SPARES_LIMIT) : 250.0}]
set report [expr {[info exists ::env(SPARES_REPORT)] ? $::env(SPARES_REPORT) : "$report_dir/spares.txt"}]
file mkdir [file dirname $report]
read_db $database
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# SPARES AND REGISTERS
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
set spares [dict create]
set registers {}
set problems {}
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![regexp {^spare_([a-z0-9]+)_(\d+)_(\d+)$} $name -> kind column row]} {
        if {![string match spare_* $name] && [string match {sg13g2_*df*} $cell]} {
            lappend registers [centre $inst]
        }
        continue
    }
    if {![dict exists $spare_kinds $kind]} {
        lappend problems "$name is of no known kind"
        continue
    }
    if {$cell ne [dict get $spare_kinds $kind]} {
        lappend problems "$name is $cell, not [dict get $spare_kinds $kind]"
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        lappend problems "$name is not dont_touch"
    }

    # Inputs tied, the flop clocked, outputs open. A spare with a load on
    # its output has been used by an ECO and is listed as such.
    set state spare
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set state used
            }
        } elseif {$net eq "NULL"} {
            lappend problems "$name/$pin is floating"
        } elseif {$pin eq "CLK"} {
            if {[$net getSigType] ne "CLOCK" && [driver_cell $net] ne "sg13g2_slgcp_1"} {
                lappend problems "$name/CLK is on [$net getName], not a clock net"
            }
        } elseif {[driver_cell $net] ni $tie_cells} {
            set state used
        }
    }
    if {$state eq "used"} {
        incr used
    }
    lassign [centre $inst] x y
    dict lappend spares $kind [list $name $x $y $state]
}

if {![dict size $spares]} {
    error "$database has no spare cells (spare_<kind>_<column>_<row>)"
}
if {![llength $registers]} {
    error "$database has no registers"
}
foreach kind [dict keys $spare_kinds] {
    if {![dict exists $spares $kind]} {
        lappend problems "no spare of kind $kind"
    }
}

# DISTANCES
# Manhattan distance between cell centres, from every register to the
# nearest unused spare of each kind.
set file [open $report w]
puts $file "spare cells of $database"
puts $file ""
puts $file [format "%-7s %-18s %6s %6s %12s  %s" kind cell spares used "largest (um)" "register (x, y um)"]
set worst 0.0
foreach kind [dict keys $spare_kinds] {
    if {![dict exists $spares $kind]} continue
    set points {}
    set kind_used 0
    foreach entry [dict get $spares $kind] {
        lassign $entry name x y state
        if {$state eq "used"} {
            incr kind_used
        } else {
            lappend points [list $x $y]
        }
    }
    set largest 0
    set far {0 0}
    foreach register $registers {
        lassign $register register_x register_y
        set nearest -1
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $register_x) + abs([lindex $point 1] - $register_y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $largest} {
            set largest $nearest
            set far $register
        }
    }
    if {![llength $points]} {
        lappend problems "every spare of kind $kind is used"
        continue
    }
    set largest [microns $largest]
    set worst [expr {max($worst, $largest)}]
    if {$largest > $limit} {
        lappend problems [format "a register at %.1f, %.1f um is %.1f um from the nearest %s spare, over %.1f um" \
            [microns [lindex $far 0]] [microns [lindex $far 1]] $largest $kind $limit]
    }
    puts $file [format "%-7s %-18s %6d %6d %12.1f  %.1f, %.1f" $kind [dict get $spare_kinds $kind] \
        [llength [dict get $spares $kind]] $kind_used $largest [microns [lindex $far 0]] [microns [lindex $far 1]]]
}
puts $file ""
puts $file [format "registers: %d, limit %.1f um, largest %.1f um" [llength $registers] $limit $worst]

# LOCATIONS
foreach kind [dict keys $spare_kinds] {
    if {![dict exists $spares $kind]} continue
    puts $file ""
    puts $file "$kind ([dict get $spare_kinds $kind])"
    foreach entry [lsort -dictionary -index 0 [dict get $spares $kind]] {
        lassign $entry name x y state
        puts $file [format "  %-22s %9.2f %9.2f  %s" $name [microns $x] [microns $y] $state]
    }
}
close $file

exec sed -n {1,/^registers:/p} $report >@ stdout
foreach problem $problems {
    puts "FAIL $problem"
}
if {[llength $problems]} {
    error "[llength $problems] spare cell problems, see $report"
}
set count 0
dict for {kind entries} $spares {
    incr count [llength $entries]
}
puts "PASS $count spare cells, $used used, every register within [format %.1f $worst] um of a spare of each kind"
