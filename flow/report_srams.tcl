source flow/lib.tcl
set corners {slow slow_platform fast fast_platform}
set database [expr {[info exists ::env(SRAM_DB)] ? $::env(SRAM_DB) : "$build_dir/6_final.odb"}]
load_corners $database $corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
if {[info exists ::env(SRAM_SPEF)]} {
    set parasitics $::env(SRAM_SPEF)
    read_routed_parasitics $parasitics $corners
} else {
    set parasitics $build_dir/srams
    extract_routed_parasitics $parasitics $corners
}

# SRAM PATHS
# The worst read path from each SRAM's clock pin, and the worst setup and
# hold at its inputs, in each corner.
set srams [get_cells -hierarchical * -filter "ref_name == $sram_cell"]
set clock_pins [get_pins -of_objects $srams -filter "name == A_CLK"]
set inputs [get_pins -of_objects $srams -filter "direction == input && name != A_CLK"]
set report [expr {[info exists ::env(SRAM_REPORT)] ? $::env(SRAM_REPORT) : "$report_dir/srams.txt"}]
set file [open $report w]
puts $file "$database, parasitics $parasitics"
puts $file [format "%-14s %-12s %8s  %s" corner check slack "startpoint -> endpoint"]
proc worst {scene min_max args} {
    set paths [find_timing_paths -path_delay $min_max -scene $scene -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no path for $args"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}
foreach corner $corners {
    set checks [list "read setup" max [list -from $clock_pins] "input setup" max [list -to $inputs]]
    if {[string match fast* $corner]} {
        set checks [list "input hold" min [list -to $inputs]]
    } else {
        lappend checks "input hold" min [list -to $inputs]
    }
    foreach {name min_max arguments} $checks {
        lassign [worst $corner $min_max {*}$arguments] slack ends
        puts $file [format "%-14s %-12s %8.3f  %s" $corner $name $slack $ends]
    }
}
close $file
puts [exec cat $report]
