source flow/lib.tcl
file mkdir $report_dir
set eco_round $::env(ECO_ROUND)
set trim_in [dict get {1 6_route 2 6_eco1} $eco_round]
set trim_out ${trim_in}_trim
puts "Clock trim before ECO round $eco_round: $trim_in -> $trim_out"

# CLOCK TRIM
# The skew limit holds with OCV. The tree stage trims on estimated wires,
# and routing moved the skew by up to 0.1 ns from there, so ECO rounds 1
# and 2 start from a trim on the extracted wires of their input. A branch
# whose earliest pin falls below the floor gets sg13g2_buf_1 cells in
# front, as high in the tree as its own latest pin allows. The session
# holds the slow corner alone, as make check-clock does, because with
# several corners the early arrival would be the fast corner's.
load_corners $build_dir/$trim_in.odb [list slow]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
read_routed_parasitics $build_dir/$trim_in [list slow]
set block [ord::get_db_block]

set trim_target 0.55
set trim_cell sg13g2_buf_1
# A cell's delay depends on what it drives. In front of a branch buffer
# on build C's routed tree one moved the branch's latest pin by 0.19 ns,
# and the kit's slow view gives about 0.14 ns into a leaf buffer. Room is
# counted at the larger step and need at the smaller, so that a branch is
# trimmed lower down rather than lifted past the latest pin.
set trim_step_late 0.20
set trim_step_early 0.13

proc pin_key {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_sink {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {sg13g2_*df*} $master] || $master eq $::sram_cell}]
}

proc is_trim {inst} {
    return [string match clock_trim_* [$inst getName]]
}

# ARRIVALS
proc measure {} {
    global late early extremes_of
    array unset late
    array unset early
    array unset extremes_of
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set key [pin_key [sta::sta_to_db_pin $pin]]
        set late($key) [get_property $pin arrival_max_rise]
        set early($key) [get_property $pin arrival_min_rise]
    }
}

# Earliest early and latest late arrival below a load pin of the tree.
proc extremes {iterm} {
    global late early extremes_of
    set key [pin_key $iterm]
    if {[info exists extremes_of($key)]} {
        return $extremes_of($key)
    }
    set inst [$iterm getInst]
    set result {}
    if {[is_sink $inst]} {
        if {[info exists late($key)]} {
            set result [list $early($key) $late($key)]
        }
    } else {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output || ![$load isInputSignal]} continue
                set child [extremes $load]
                if {![llength $child]} continue
                if {![llength $result]} {
                    set result $child
                } else {
                    set result [list [expr {min([lindex $result 0], [lindex $child 0])}] \
                        [expr {max([lindex $result 1], [lindex $child 1])}]]
                }
            }
        }
    }
    set extremes_of($key) $result
    return $result
}

# The latest pin that no trim cell delays sets the floor.
proc mark_trimmed {net trimmed} {
    global marked
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_sink $inst]} {
            set marked([pin_key $load]) $trimmed
            continue
        }
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            mark_trimmed [$output getNet] [expr {$trimmed || [is_trim $inst]}]
        }
    }
}

proc untrimmed_latest {clock_net} {
    global late marked
    array unset marked
    mark_trimmed $clock_net 0
    set latest 0.0
    foreach key [array names late] {
        if {![info exists marked($key)]} {
            error "clock trim: $key is not reached from clk"
        }
        if {!$marked($key)} {
            set latest [expr {max($latest, $late($key))}]
        }
    }
    return $latest
}

proc tree_extremes {} {
    global late early
    set earliest 1e9
    set latest 0.0
    foreach key [array names late] {
        set earliest [expr {min($earliest, $early($key))}]
        set latest [expr {max($latest, $late($key))}]
    }
    return [list $earliest $latest]
}

# TRIM CELLS
proc add_cells {iterm count} {
    global trim_cell added trim_log eco_round
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $trim_cell -load_pins [get_pins [pin_key $iterm]] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clock_trim_${eco_round}_[llength $added] -net_name clock_trim_${eco_round}_net
        # insert_buffer appends a number to both names.
        set net [$iterm getNet]
        $net setSigType CLOCK
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend added [[$driver getInst] getName]
            }
        }
    }
}

# A branch below the floor is trimmed where it starts if its own latest pin
# stays under the latest untrimmed pin, and otherwise in each sub-branch. A
# clock pin with too little room gets what room it has.
proc trim_branch {iterm floor} {
    global trim_step_late trim_step_early trim_latest trim_log
    set range [extremes $iterm]
    if {![llength $range]} return
    lassign $range earliest latest
    set need [expr {$floor - $earliest}]
    if {$need <= 0.0} return
    set count [expr {min(4, int(ceil($need / $trim_step_early)))}]
    set room [expr {int(floor(($trim_latest - 0.01 - $latest) / $trim_step_late))}]
    set inst [$iterm getInst]
    if {$count <= $room} {
        add_cells $iterm $count
        lappend trim_log [format "%-70s %d added, earliest %.3f early, latest %.3f late" \
            [pin_key $iterm] $count $earliest $latest]
        return
    }
    if {![is_sink $inst]} {
        set output [output_of $inst]
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output || ![$load isInputSignal]} continue
            trim_branch $load $floor
        }
        return
    }
    if {$room > 0} {
        add_cells $iterm [expr {min($room, 4)}]
        lappend trim_log [format "%-70s %d added (room only), earliest %.3f early, latest %.3f late" \
            [pin_key $iterm] [expr {min($room, 4)}] $earliest $latest]
    }
}

# One cell comes off each chain whose branch ends after the latest
# untrimmed pin, the cell beside the branch.
proc remove_late {} {
    global trim_latest trim_log removed removed_nets
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_trim $inst]} continue
        set output [output_of $inst]
        set loads {}
        set others {}
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend others $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[is_trim [$load getInst]]} continue
        set range [extremes $load]
        if {![llength $range] || [lindex $range 1] <= $trim_latest} continue
        set input_net [[$inst findITerm A] getNet]
        set output_net [$output getNet]
        lappend removed [$inst getName]
        lappend removed_nets [$input_net getName]
        [$inst findITerm A] disconnect
        foreach iterm [concat $loads $others] {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        lappend trim_log [format "%-70s 1 removed, latest %.3f late" [pin_key $load] [lindex $range 1]]
    }
}

# ROOT
set clock_net [[$block findBTerm clk] getNet]
set root_gate NULL
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq "NULL"} {
    error "clock trim: no clock gate on the clk net"
}
set root_output [$root_gate findITerm GCLK]
set root_pin [get_pins [$root_gate getName]/GCLK]
set root_credit [expr {[get_property $root_pin arrival_max_rise] - [get_property $root_pin arrival_min_rise]}]

# TRIM
# Round 2 first takes back what round 1 overdid on the routed wires. Each
# pass then adds cells below the floor and takes back those that end late,
# measured with the new cells in place (their own short nets unextracted).
set added {}
set removed {}
set removed_nets {}
set trim_log {}
measure
lassign [tree_extremes] start_earliest start_latest
set trim_latest [untrimmed_latest $clock_net]
if {$eco_round == 2} {
    remove_late
    measure
}
set root_floor [expr {$trim_latest - $root_credit - $trim_target}]
set free_floor [expr {$start_latest - $trim_target}]
for {set pass 1} {$pass <= 2} {incr pass} {
    set before [llength $added]
    foreach load [$clock_net getITerms] {
        if {![$load isInputSignal]} continue
        if {[$load getInst] eq $root_gate} {
            foreach branch [[$root_output getNet] getITerms] {
                if {$branch eq $root_output || ![$branch isInputSignal]} continue
                trim_branch $branch $root_floor
            }
        } else {
            trim_branch $load $free_floor
        }
    }
    measure
    remove_late
    measure
    if {[llength $added] == $before} break
}
lassign [tree_extremes] end_earliest end_latest

# REPORT
set report $report_dir/${trim_out}.txt
set file [open $report w]
puts $file [format "%s, slow corner, extracted wires, derated: earliest %.3f ns early, latest %.3f ns late" \
    $trim_in $start_earliest $start_latest]
puts $file [format "latest untrimmed %.3f ns, root gate pessimism %.3f ns, floor %.3f ns below the root gate,\
    %.3f ns elsewhere (target %.2f ns)" $trim_latest $root_credit $root_floor $free_floor $trim_target]
foreach line $trim_log {
    puts $file $line
}
puts $file [format "after: earliest %.3f ns early, latest %.3f ns late, skew at the root gate %.3f ns (trim nets unextracted)" \
    $end_earliest $end_latest [expr {$end_latest - $end_earliest - $root_credit}]]
puts $file "trim cells: [llength $added] added, [llength $removed] removed"
close $file
puts [exec cat $report]

# CHANGES
# The ECO round legalizes the new cells and routes the nets whose pins
# changed, so it is told which they are.
set file [open $build_dir/${trim_out}_changes.txt w]
foreach name $added {
    if {$name in $removed} continue
    set inst [$block findInst $name]
    puts $file "cell $name"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            puts $file "net [[$iterm getNet] getName]"
        }
    }
}
foreach name $removed {
    puts $file "removed $name"
}
foreach name [lsort -unique $removed_nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file "net $name"
    }
}
close $file
write_db $build_dir/$trim_out.odb
