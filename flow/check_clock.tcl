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

# The limits apply to the tree itself, so the derates of the constraints
# are taken off before the arrivals are read.
unset_timing_derate

# CLOCK PINS
# The register set holds the SRAMs too, since their clock pins carry
# timing checks.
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
    dict lappend late $kind [list $arrival $name]
    dict lappend late all [list $arrival $name]
}
set sram_count [llength [find_srams]]
set clocked_srams [expr {[dict exists $late SRAM] ? [llength [dict get $late SRAM]] : 0}]

# REPORT
set report $report_dir/clock_$corner.txt
set file [open $report w]
puts $file "$database at the $corner corner, [expr {$routed ? "extracted" : "estimated"}] parasitics, no derates"
puts $file ""
puts $file [format "%-9s %6s %10s %10s %8s  %s" pins count "earliest" "latest" skew "latest pin"]
set failures {}
foreach kind {register SRAM all} {
    if {![dict exists $late $kind]} continue
    set sorted [lsort -real -index 0 [dict get $late $kind]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts $file [format "%-9s %6d %10.3f %10.3f %8.3f  %s" $kind [llength $sorted] $earliest $latest $skew $latest_pin]
    if {$kind eq "all"} {
        if {$latest > $insertion_limit} {
            lappend failures [format "insertion %.3f ns at %s exceeds %.1f ns" $latest $latest_pin $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "skew %.3f ns from %s to %s exceeds %.1f ns" $skew $earliest_pin $latest_pin $skew_limit]
        }
    }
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
    puts $file "PASS $corner: insertion and skew within $insertion_limit and $skew_limit ns"
}
close $file
puts [exec cat $report]
if {[llength $failures]} {
    exit 1
}
