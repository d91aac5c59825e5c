source flow/lib.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
if {$mode ni {func shift} || $corner ni {slow typical fast}} {
    error "VIEW_MODE must be func or shift and VIEW_CORNER slow, typical or fast"
}
set database $build_dir/6_final.odb
set view_dir $build_dir/views
set spef $view_dir/mme_$corner.spef
set sdc constraints/$mode.sdc
set handoff $view_dir/mme_${mode}_$corner.sdc

# CONSTRAINTS AS READ
# The parasitics come first, since the SDC picks its reference register from
# the clock arrivals.
load_corners $database [list $corner]
if {![file exists $spef]} {
    error "$spef is missing"
}
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints $sdc
set mean [mean_clock_arrival clk]
set written $build_dir/views_${mode}_$corner.written.sdc
write_sdc -no_timestamp -digits 6 $written

set file [open $written]
set text [regsub -all {\\\n\s*} [read $file] { }]
close $file

# PORT LISTS
# A bus whose every bit takes the same command is written as NAME[*].
set bus_width [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_width $bus
    }
}

proc port_list {names} {
    upvar #0 bus_width bus_width
    set bits [dict create]
    set words {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            lappend words $name
        }
    }
    dict for {bus list} $bits {
        if {[llength [lsort -unique $list]] == [dict get $bus_width $bus]} {
            lappend words "$bus\[*\]"
        } else {
            foreach bit [lsort -integer -unique $list] {
                lappend words "$bus\[$bit\]"
            }
        }
    }
    return "\[get_ports {[join [lsort -dictionary $words] { }]}\]"
}

# REFERENCE PINS
# A delay with a reference pin counts from that pin's clock arrival, the
# late one for -max paths and the early one for -min paths. An input delay
# becomes its value plus the arrival, an output delay its value less it.
proc arrival {pin min_max} {
    set value [get_property [get_pins $pin] arrival_${min_max}_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at $pin"
    }
    return $value
}

set section_of [dict create \
    create_clock CLOCK create_generated_clock CLOCK set_clock_uncertainty CLOCK \
    set_propagated_clock CLOCK set_clock_latency CLOCK set_clock_transition CLOCK set_clock_groups CLOCK \
    set_case_analysis MODE \
    set_timing_derate DERATES \
    set_driving_cell "DRIVERS AND LOADS" set_load "DRIVERS AND LOADS" set_input_transition "DRIVERS AND LOADS" \
    set_input_delay "PORT BUDGETS" set_output_delay "PORT BUDGETS" \
    set_max_delay EXCEPTIONS set_min_delay EXCEPTIONS set_false_path EXCEPTIONS \
    set_multicycle_path EXCEPTIONS set_disable_timing EXCEPTIONS \
    set_max_transition "DESIGN RULES" set_max_capacitance "DESIGN RULES" set_max_fanout "DESIGN RULES"]
set sections {CLOCK MODE DERATES "DRIVERS AND LOADS" "PORT BUDGETS" EXCEPTIONS "DESIGN RULES"}

# Numbers as write_sdc gives them, without trailing zeros
proc trim_numbers {line} {
    set words {}
    foreach word [split $line " "] {
        if {[regexp {^-?\d+\.\d+$} $word]} {
            set word [string trimright [string trimright $word 0] .]
        }
        lappend words $word
    }
    return [join $words " "]
}

set groups [dict create]
set references [dict create]
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [split $line] 0]
    if {$command eq "current_design"} continue
    if {![dict exists $section_of $command]} {
        error "$written: no section for $command"
    }
    set section [dict get $section_of $command]
    # A list of single ports, as write_sdc gives an exception, becomes one
    # port list.
    while {[regexp -indices {\[list ((?:\[get_ports \{[^ \}]+\}\] ?)+)\]} $line range]} {
        set names {}
        foreach {- name} [regexp -all -inline {\[get_ports \{([^ \}]+)\}\]} [string range $line {*}$range]] {
            lappend names $name
        }
        set line [string replace $line {*}$range [port_list $names]]
    }
    set port {}
    if {[regexp {^(.*) \[get_ports \{([^ ]+)\}\]$} $line -> body port]} {
        set line $body
    }
    set forms [list $line]
    # write_sdc folds equal cell and net derates into one command without a
    # type, which write_timing_model reads differently, so both are restored.
    if {$command eq "set_timing_derate" && ![regexp -- {-cell_delay|-cell_check|-net_delay} $line]} {
        set forms [list "$line -cell_delay" "$line -net_delay"]
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^ ]+)\}\](.*)$} \
            $line -> command value before pin after]} {
        if {$port eq "" || [regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $line]} {
            error "$written: cannot resolve $line"
        }
        set options [string trim "$before$after"]
        set sides [regexp -all -inline -- {-max|-min} $options]
        if {![llength $sides]} {
            set sides {-max -min}
        }
        set options [string trim [regsub -all -- {\s*-(max|min)\y} $options {}]]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set forms {}
        foreach side $sides {
            set min_max [string range $side 1 end]
            set time [arrival $pin $min_max]
            dict set references $pin $min_max $time
            lappend forms [format "%s %.4f %s %s" $command [expr {$value + $sign * $time}] $options $side]
        }
    } elseif {[string match *-reference_pin* $line]} {
        error "$written: cannot resolve $line"
    }
    foreach form $forms {
        dict lappend groups [list $section [trim_numbers $form]] $port
    }
}
if {![dict size $references]} {
    error "$sdc sets no port delay against a register's clock arrival"
}

# HAND-OFF SDC
set file [open $handoff w]
puts $file "# Generated by flow/handoff_sdc.tcl from $sdc, on the final layout
# ($database) with its extracted parasitics at the $corner corner
# ($spef). Standard SDC only. Regenerate it with make views.
#
# The port budgets of $sdc count from the mean clock arrival at the
# block's registers, [format %.4f $mean] ns after the clk port at this corner.
# Each delay below holds that count as a number, taken at the register
# nearest the mean (late arrival for -max, early for -min):"
dict for {pin times} $references {
    foreach min_max {min max} {
        if {[dict exists $times $min_max]} {
            puts $file [format "#   %-40s %-5s %.4f ns" $pin [dict get {min early max late} $min_max] [dict get $times $min_max]]
        }
    }
}
puts $file "# An input delay is its budget plus that arrival, an output delay its budget
# less it. The clock tree of the chip must deliver clk to the registers on
# the other side of each port with the same arrival, or the budgets must be
# moved by the difference."
foreach section $sections {
    set commands {}
    dict for {key ports} $groups {
        lassign $key group form
        if {$group ne $section} continue
        if {[lsearch -exact $ports {}] >= 0} {
            lappend commands $form
        } else {
            lappend commands "$form [port_list $ports]"
        }
    }
    if {[llength $commands]} {
        puts $file "\n# $section"
        puts $file [join $commands \n]
    }
}
close $file
puts "Written: $handoff, [llength [dict keys $groups]] commands, mean clock arrival [format %.4f $mean] ns"
