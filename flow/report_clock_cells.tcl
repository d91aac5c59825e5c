source flow/lib.tcl
set database [expr {[info exists ::env(CLOCK_CELLS_DB)] ? $::env(CLOCK_CELLS_DB) : "$build_dir/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# CLOCK CELLS
# Every buffer, inverter and delay cell that drives a clock net, by cell,
# and the delay buffers that the tree builder added to balance latency.
set counts [dict create]
set total 0
set delay_buffers 0
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        incr delay_buffers
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict incr counts $master
            incr total
        }
    }
}
set report [expr {[info exists ::env(CLOCK_CELLS_REPORT)] ? $::env(CLOCK_CELLS_REPORT) : "$report_dir/clock_cells.txt"}]
set file [open $report w]
puts $file "$database"
puts $file [format "%-24s %6d" "clock cells" $total]
foreach master [lsort [dict keys $counts]] {
    puts $file [format "  %-22s %6d" $master [dict get $counts $master]]
}
puts $file [format "%-24s %6d" "tree delay buffers" $delay_buffers]
close $file
puts [exec cat $report]
