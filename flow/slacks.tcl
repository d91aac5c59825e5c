# The messages of one command, in openroad and in sta
proc command_log {command} {
    if {[info commands tee] ne ""} {
        tee -variable log -quiet $command
    } else {
        with_output_to_variable log $command
    }
    return $log
}

# Every warning while the SPEF or the SDC is read is fatal, and so is a
# driver left without parasitics.
proc read_parasitics {spef corner} {
    if {![file exists $spef]} {
        error "$spef is missing"
    }
    set log [command_log [list read_spef -corner $corner $spef]]
    if {[regexp -line {^.*(Warning|Error).*$} $log line]} {
        error "$spef: $line"
    }
    check_annotation $spef
}

proc read_strict_sdc {sdc} {
    if {![file exists $sdc]} {
        error "$sdc is missing"
    }
    set log [command_log [list read_sdc $sdc]]
    puts -nonewline $log
    if {[regexp -line {^.*(Warning|Error).*$} $log line]} {
        error "$sdc: $line"
    }
}

# Outputs without a load in the netlist (the clock tree's dummy loads, unused
# SRAM outputs) count as unannotated drivers and are passed.
proc check_annotation {spef} {
    set log [command_log {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
        error "report_parasitic_annotation not parsed:\n$log"
    }
    set open 0
    set problems {}
    foreach line [split $log \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend problems $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {{} NULL} || ([llength [get_pins -of_objects $net]] == 1
                                  && [llength [get_ports -quiet -of_objects $net]] == 0)} {
            incr open
        } else {
            lappend problems $name
        }
    }
    if {$open + [llength $problems] != $unannotated + $partial} {
        error "report_parasitic_annotation lists [expr {$open + [llength $problems]}] of $unannotated + $partial drivers"
    }
    if {[llength $problems]} {
        error "$spef leaves [llength $problems] drivers unannotated, first [lindex $problems 0]"
    }
    puts "Parasitics: $spef annotates every driver, $open open outputs"
}

# WORST PATHS
# One line a check and path group: check, group, slack, TNS (for the group
# of all paths only), startpoint, endpoint, times in ns. flow/timing_table.py
# reads these files. A group without a path is an error, because every
# group has paths in both modes of this block.
proc worst_path {check from to} {
    set options [list -path_delay [dict get {setup max hold min} $check] -sort_by_slack -group_path_count 1]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq ""} {
        return {}
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "unparsed slack $slack"
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc write_slacks {file_name header {groups {all input output internal}}} {
    set groups_from [dict create all {} input [all_inputs -no_clocks] output {} internal [all_registers -clock_pins]]
    set groups_to [dict create all {} input {} output [all_outputs] internal [all_registers -data_pins]]
    set lines {}
    foreach check {setup hold} {
        set min_max [dict get {setup max hold min} $check]
        foreach group $groups {
            set found [worst_path $check [dict get $groups_from $group] [dict get $groups_to $group]]
            if {![llength $found]} {
                error "no $check path in group $group"
            }
            lassign $found slack start end
            set total -
            if {$group eq "all"} {
                set total [format %.4f [total_negative_slack -$min_max]]
                # OpenSTA keeps slack in single precision, so a path's slack
                # and the worst slack can differ by 2e-6 ns at 30 ns.
                set worst [worst_slack -$min_max]
                if {abs($worst - $slack) > 1e-5} {
                    error "worst $check slack $worst differs from the worst path's $slack"
                }
            }
            lappend lines [format "%-6s %-9s %10.4f %10s  %s %s" $check $group $slack $total $start $end]
        }
    }
    set file [open $file_name w]
    puts $file "# $header"
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
