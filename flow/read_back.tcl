source flow/lib.tcl
source flow/slacks.tcl
set mode $::env(READ_MODE)
set corner $::env(READ_CORNER)
set view $::env(READ_VIEW)
if {$mode ni {func shift} || $corner ni {slow typical fast} || $view ni {netlist model}} {
    error "READ_MODE must be func or shift, READ_CORNER slow, typical or fast, READ_VIEW netlist or model"
}
set view_dir $build_dir/views
set check_dir $build_dir/views_check
file mkdir $check_dir

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set sdc [setting READ_SDC $view_dir/mme_${mode}_$corner.sdc]
set spef [setting READ_SPEF $view_dir/mme_$corner.spef]
set result [setting READ_RESULT $check_dir/${view}_${mode}_$corner.txt]
set netlist $view_dir/mme.v

# KIT
# The kit's Liberty of this corner alone, as in the flow. The driving cells
# of the SDC come from it in the model's session too.
sta::set_thread_count $thread_count
define_corners $corner
foreach library [corner_views $corner] {
    read_liberty -corner $corner $library
}

if {$view eq "netlist"} {
    read_verilog $netlist
    link_design $design
    read_parasitics $spef $corner
    set groups {all input output internal}
    set source "netlist $netlist parasitics $spef"
} else {
    # MODEL
    # The late library times setup and the early library hold, as a chip's
    # STA reads a min and max pair. The model sits alone in a top module with
    # the block's ports, whose declarations are taken from the netlist.
    set late [setting READ_LIB_MAX $view_dir/mme_${corner}_max.lib]
    set early [setting READ_LIB_MIN $view_dir/mme_${corner}_min.lib]
    foreach {side model} [list max $late min $early] {
        if {![file exists $model]} {
            error "$model is missing"
        }
        read_liberty -corner $corner -$side $model
    }
    set file [open $netlist]
    set header ""
    while {[gets $file line] >= 0 && ![regexp {^\s*(wire|assign)\s} $line]} {
        append header $line \n
    }
    close $file
    if {![regexp "module $design \\((\[^)\]*)\\);(.*)$" $header -> ports declarations]} {
        error "$netlist: no port declarations found"
    }
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $ports]
    set connections {}
    foreach name $names {
        lappend connections ".$name\($name\)"
    }
    set top ${design}_model
    set wrapper $check_dir/$top.v
    set file [open $wrapper w]
    puts $file "module $top ([join $names {, }]);"
    puts $file [string trim $declarations]
    puts $file " $design model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design $top
    set groups {all input output}
    set source "late $late early $early"
}

# The model's checks carry the block's derates, and the SDC's derates act
# on its clock-to-output arcs as on any cell, so the model is read with the
# SDC as it stands, as the netlist is.
set slew [setting READ_SLEW ""]
if {$slew eq ""} {
    read_strict_sdc $sdc
} else {
    # SLEW
    # Every input, clk included, is driven at READ_SLEW instead of through
    # the hand-off SDC's driving cells.
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
    if {[llength $kept] == [llength $lines]} {
        error "$sdc: no set_driving_cell line"
    }
    set sdc_at_slew [file rootname $result].sdc
    set file [open $sdc_at_slew w]
    puts $file [join $kept \n]
    puts $file "set_input_transition $slew \[all_inputs\]"
    close $file
    read_strict_sdc $sdc_at_slew
    set sdc "$sdc_at_slew slew $slew"
}

write_slacks $result "view $view mode $mode corner $corner $source constraints $sdc" $groups

# RESET
# The reset release has no group of its own in the table, so its worst
# setup path is added as one.
set found [worst_path setup [get_ports rst_n] {}]
if {![llength $found]} {
    error "no setup path from rst_n"
}
lassign $found slack start end
set file [open $result a]
puts $file [format "%-6s %-9s %10.4f %10s  %s %s" setup reset $slack - $start $end]
close $file
puts "reset release: slack [format %.4f $slack], $start -> $end"
