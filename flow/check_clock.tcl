source flow/lib.tcl
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set insertion_limit 2.7
set skew_limit 0.6
file mkdir $report_dir

# One corner a session, because a session with several corners reports
# the worst arrival over all of them.
load_corners $database [list $corner]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_routed_parasitics $build_dir/check_clock [list $corner]
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}

# CLOCK PINS
# The register set holds the SRAMs too, since their clock pins carry
# timing checks. The derates of the constraints stay on, because the
# limits hold with OCV: the late arrival gives the insertion delay.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$cell eq $sram_cell ? "SRAM" : "register"}]
    lappend pins $kind [get_full_name $pin] $pin
}

set late {}
set missing {}
foreach {kind name pin} $pins {
    if {[llength [get_property $pin clocks]] == 0} {
        lappend missing $name
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set early($name) [get_property $pin arrival_min_rise]
    set late_of($name) $arrival
    set db_pin($name) [sta::sta_to_db_pin $pin]
    dict lappend late $kind [list $arrival $name]
    dict lappend late all [list $arrival $name]
}
set sram_count [llength [find_srams]]
set clocked_srams [expr {[dict exists $late SRAM] ? [llength [dict get $late SRAM]] : 0}]

# CLOCK TREE
# Each clock pin is traced back through the buffers and gates to clk. The
# pessimism of a pair is the late less the early arrival at the output of
# the last driver that both paths share, as in OpenSTA's CRPR.
proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] ([[$inst getMaster] getName]) in the clock tree has neither CLK nor A connected"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] NULL]
        }
    }
    error "clock net [$net getName] has no driver"
}

set block [ord::get_db_block]
set parent [dict create]
foreach {kind name pin} $pins {
    if {![info exists late_of($name)]} continue
    set iterm $db_pin($name)
    set child $name
    while {1} {
        lassign [net_driver [$iterm getNet]] driver inst
        if {[dict exists $parent $child]} break
        dict set parent $child $driver
        if {$inst eq "NULL"} break
        set child $driver
        set iterm [clock_input $inst]
    }
}

proc path_to_root {pin} {
    global parent
    set path [list $pin]
    while {[dict exists $parent $pin]} {
        set pin [dict get $parent $pin]
        lappend path $pin
    }
    return $path
}

proc pessimism {driver} {
    if {[llength [get_ports -quiet $driver]]} {
        return 0.0
    }
    set pin [get_pins $driver]
    return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
}

# The latest late arrival against the earliest early one, less the
# pessimism of their common path.
proc pair_skew {latest_pin earliest_pin} {
    global late_of early
    set common {}
    foreach pin [path_to_root $latest_pin] {
        set on_latest($pin) 1
    }
    foreach pin [lrange [path_to_root $earliest_pin] 1 end] {
        if {[info exists on_latest($pin)]} {
            set common $pin
            break
        }
    }
    set credit [pessimism $common]
    return [list [expr {$late_of($latest_pin) - $early($earliest_pin) - $credit}] $credit $common]
}

# Worst pair over every two clock pins, found at the driver where their
# paths part: the latest late arrival of one branch against the earliest
# early arrival of another, less that driver's pessimism.
set children [dict create]
dict for {child driver} $parent {
    dict lappend children $driver $child
}
proc branch_extremes {node} {
    global children late_of early worst
    if {![dict exists $children $node]} {
        return [list $late_of($node) $node $early($node) $node]
    }
    set branches {}
    foreach child [dict get $children $node] {
        lappend branches [branch_extremes $child]
    }
    set credit [pessimism $node]
    set index 0
    foreach branch $branches {
        lassign $branch branch_late late_pin
        set other 0
        foreach other_branch $branches {
            if {$other != $index} {
                lassign $other_branch - - branch_early early_pin
                set skew [expr {$branch_late - $branch_early - $credit}]
                if {$skew > [lindex $worst 0]} {
                    set worst [list $skew $late_pin $early_pin $credit $node]
                }
            }
            incr other
        }
        incr index
    }
    set by_late [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -index 2 $branches]
    return [concat [lrange [lindex $by_late 0] 0 1] [lrange [lindex $by_early 0] 2 3]]
}
set roots {}
dict for {child driver} $parent {
    if {![dict exists $parent $driver]} {
        lappend roots $driver
    }
}
set roots [lsort -unique $roots]
if {[llength $roots] != 1} {
    error "the clock pins trace back to [llength $roots] roots: $roots"
}
set worst {-1e9 {} {} 0 {}}
branch_extremes [lindex $roots 0]

# REPORT
set report $report_dir/clock_$corner.txt
set file [open $report w]
puts $file "$database at the $corner corner, [expr {$routed ? "extracted" : "estimated"}] parasitics, derates of the constraints"
puts $file "(late arrivals with the late derate, early arrivals with the early derate)"
puts $file ""
puts $file [format "%-9s %6s %10s %10s  %s" pins count "earliest" "latest" "latest pin"]
set failures {}
foreach kind {register SRAM all} {
    if {![dict exists $late $kind]} continue
    set sorted [lsort -real -index 0 [dict get $late $kind]]
    set earliest_entry [lindex [lsort -real -index 0 [lmap entry $sorted {list $early([lindex $entry 1]) [lindex $entry 1]}]] 0]
    lassign $earliest_entry earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts $file [format "%-9s %6d %10.3f %10.3f  %s" $kind [llength $sorted] $earliest $latest $latest_pin]
}
puts $file ""
lassign [pair_skew $latest_pin $earliest_pin] pair pair_credit pair_common
puts $file [format "latest late to earliest early: %.3f - %.3f - %.3f common path pessimism = %.3f ns" \
    $late_of($latest_pin) $early($earliest_pin) $pair_credit $pair]
puts $file "  latest $latest_pin"
puts $file "  earliest $earliest_pin"
puts $file "  paths part after $pair_common"
lassign $worst skew skew_late skew_early skew_credit skew_common
puts $file [format "worst pair: %.3f - %.3f - %.3f common path pessimism = %.3f ns" \
    $late_of($skew_late) $early($skew_early) $skew_credit $skew]
puts $file "  late $skew_late"
puts $file "  early $skew_early"
puts $file "  paths part after $skew_common"
if {$latest > $insertion_limit} {
    lappend failures [format "insertion %.3f ns at %s exceeds %.1f ns" $latest $latest_pin $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns from %s to %s exceeds %.1f ns" $skew $skew_early $skew_late $skew_limit]
}
puts $file ""
if {[dict exists $late SRAM]} {
    foreach entry [lsort -real -index 0 [dict get $late SRAM]] {
        puts $file [format "  %10.3f  %s" {*}$entry]
    }
}
if {$clocked_srams != $sram_count} {
    lappend failures "$clocked_srams of the $sram_count SRAM clock pins are clocked"
}
if {[llength $missing]} {
    lappend failures "[llength $missing] clock pins have no arrival, first [lindex $missing 0]"
}
puts $file ""
if {[llength $failures]} {
    foreach failure $failures {
        puts $file "FAIL $corner: $failure"
    }
} else {
    puts $file [format "PASS $corner: insertion %.3f ns within %.1f ns, skew %.3f ns within %.1f ns" \
        $latest $insertion_limit $skew $skew_limit]
}
close $file
puts [exec cat $report]
if {[llength $failures]} {
    exit 1
}
