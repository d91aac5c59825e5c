source flow/lib.tcl
set database $build_dir/6_final.odb
set view_dir $build_dir/views
set corner common
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
    set corner $::env(VIEW_CORNER)
}
if {$corner ni {common slow typical fast}} {
    error "VIEW_CORNER must be slow, typical, fast or common, not $corner"
}
file mkdir $view_dir

proc check_written {files} {
    foreach file $files {
        if {![file exists $file] || [file size $file] == 0} {
            error "$file is missing or empty"
        }
        puts "Written: $file, [file size $file] bytes"
    }
}

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# The antenna figures of every macro pin in a LEF, as master, pin, then
# gate, model and diff. A figure given on several layers is taken at its
# largest, because the SRAM counts on each layer the gates that its own
# wiring up to that layer connects, and the chip's wire sees them all.
proc antenna_areas {lef} {
    set areas {}
    set macro ""
    set pin ""
    set model ""
    foreach line [split [read_text $lef] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set macro [lindex $words 1]
            }
            PIN {
                set pin [lindex $words 1]
                set model ""
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
            ANTENNAMODEL {
                set model [lindex $words 1]
            }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                if {$pin eq ""} continue
                set kind [dict get {ANTENNAGATEAREA gate ANTENNADIFFAREA diff} [lindex $words 0]]
                set value [lindex $words 1]
                if {![dict exists $areas $macro $pin $kind] || [dict get $areas $macro $pin $kind] < $value} {
                    dict set areas $macro $pin $kind $value
                }
                if {$kind eq "gate"} {
                    if {$model eq ""} {
                        error "$lef: $macro/$pin has a gate area without ANTENNAMODEL"
                    }
                    dict set areas $macro $pin model $model
                }
            }
        }
    }
    if {![dict size $areas]} {
        error "$lef: no antenna figures"
    }
    return $areas
}

proc area_text {value} {
    return [string trimright [string trimright [format %.5f $value] 0] .]
}

if {$corner eq "common"} {
    load_stage $database
    set block [ord::get_db_block]

    # ABSTRACT
    # Each layer that the block uses is closed over the extent of its
    # shapes, so the chip can cross the block on TopMetal2 only.
    set lef $view_dir/mme.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # ANTENNA FIGURES
    # Each signal pin gets the gate and diffusion areas of every cell or SRAM
    # pin on its net, from the kit's LEF, on the layer of the pin.
    set areas [dict merge [antenna_areas $cell_lef] [antenna_areas $sram_lef]]
    set figures {}
    set problems {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set gate 0.0
        set diff 0.0
        set models {}
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            set key [list [$master getName] [[$iterm getMTerm] getName]]
            if {![dict exists $areas {*}$key]} {
                lappend problems "$name reaches [join $key /], which has no antenna figures"
                continue
            }
            set pin [dict get $areas {*}$key]
            if {[dict exists $pin gate]} {
                set gate [expr {$gate + [dict get $pin gate]}]
                lappend models [dict get $pin model]
            }
            if {[dict exists $pin diff]} {
                set diff [expr {$diff + [dict get $pin diff]}]
            }
        }
        set models [lsort -unique $models]
        set direction [$bterm getIoType]
        if {$direction ni {INPUT OUTPUT}} {
            lappend problems "$name is $direction"
        } elseif {$direction eq "INPUT" && $gate == 0} {
            lappend problems "input $name reaches no gate"
        } elseif {$direction eq "OUTPUT" && $diff == 0} {
            lappend problems "output $name reaches no diffusion"
        }
        if {[llength $models] > 1} {
            lappend problems "$name reaches gates of the antenna models {$models}"
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set lines {}
        if {$diff > 0} {
            lappend lines "    ANTENNADIFFAREA [area_text $diff] LAYER $layer ;"
        }
        if {$gate > 0} {
            lappend lines "    ANTENNAMODEL [lindex $models 0] ;" "      ANTENNAGATEAREA [area_text $gate] LAYER $layer ;"
        }
        dict set figures $name [list $gate $diff $lines]
    }
    if {[llength $problems]} {
        error "antenna figures:\n[join [lrange $problems 0 19] \n]"
    }

    set lines {}
    set section ""
    set written 0
    foreach line [split [read_text $lef] \n] {
        lappend lines $line
        if {[regexp {^  PIN (\S+)$} $line -> section]} continue
        if {[regexp {^  END (\S+)$} $line]} {
            set section ""
        } elseif {[dict exists $figures $section] && [string trim $line] eq "USE SIGNAL ;"} {
            lappend lines {*}[lindex [dict get $figures $section] 2]
            incr written
        }
    }
    if {$written != [dict size $figures]} {
        error "$lef: antenna figures written on $written of [dict size $figures] signal pins"
    }
    set file [open $lef w]
    puts -nonewline $file [join $lines \n]
    close $file

    set gates [dict filter $figures script {name values} {expr {[lindex $values 0] > 0}}]
    set diffusions [dict filter $figures script {name values} {expr {[lindex $values 1] > 0}}]
    lassign [lsort -real -decreasing -stride 2 -index {1 0} $gates] largest values
    puts "Antenna: gate area on [dict size $gates] pins, largest [area_text [lindex $values 0]] um2 on $largest,\
        diffusion area on [dict size $diffusions] pins"

    set pin_layers {}
    set obstructions {}
    set section ""
    foreach line [split [read_text $lef] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set section [lindex $words 1]
                dict set pin_layers $section {}
            }
            OBS {
                set section OBS
            }
            LAYER {
                if {$section eq "OBS"} {
                    lappend obstructions [lindex $words 1]
                } elseif {$section ne ""} {
                    dict lappend pin_layers $section [lindex $words 1]
                }
            }
            END {
                if {[lindex $words 1] eq $section || ($section eq "OBS" && [llength $words] == 1)} {
                    set section ""
                }
            }
        }
    }
    set problems {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pin_layers $name]} {
            lappend problems "$name is missing"
            continue
        }
        set found [lsort -unique [dict get $pin_layers $name]]
        if {[$bterm getSigType] in {POWER GROUND}} {
            set expected $supply_pin_layer
        } else {
            set expected {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend expected [[$box getTechLayer] getName]
                }
            }
            set expected [lsort -unique $expected]
        }
        if {$found ne $expected} {
            lappend problems "$name is on {$found}, the database has {$expected}"
        }
    }
    if {[dict size $pin_layers] != [llength [$block getBTerms]]} {
        lappend problems "[dict size $pin_layers] pins for [llength [$block getBTerms]] ports"
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {$layer ni $obstructions} {
            lappend problems "no obstruction on $layer"
        }
    }
    if {[llength $problems]} {
        error "$lef:\n[join $problems \n]"
    }
    puts "Abstract: [dict size $pin_layers] pins, supplies on $supply_pin_layer,\
        obstructions on [join [lsort -unique $obstructions] {, }]"

    # NETLISTS
    # Fill is left out. The antenna diodes stay, because LVS needs them.
    set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    write_verilog -remove_cells $fill $view_dir/mme.v
    write_verilog -include_pwr_gnd -remove_cells $fill $view_dir/mme.pg.v

    # PIN ORDER
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
            error "$name has more than one pin shape"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            lappend rows [list 0 [expr {-$y}] $name west [[$box getTechLayer] getName] $x $y]
        } elseif {[$box yMax] == [$die yMax]} {
            lappend rows [list 1 $x $name north [[$box getTechLayer] getName] $x $y]
        } elseif {[$box xMax] == [$die xMax]} {
            lappend rows [list 2 [expr {-$y}] $name east [[$box getTechLayer] getName] $x $y]
        } elseif {[$box yMin] == [$die yMin]} {
            lappend rows [list 3 $x $name south [[$box getTechLayer] getName] $x $y]
        } else {
            error "$name does not touch the die edge"
        }
    }
    set pins $view_dir/mme_pins.txt
    set file [open $pins w]
    puts $file "# Written by flow/views.tcl from $database."
    puts $file "# Each edge runs from north to south or from west to east, pin centres in um."
    puts $file [format "# %-22s %-6s %-7s %10s %10s" port edge layer x y]
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
        lassign $row - - name edge layer x y
        puts $file [format "%-24s %-6s %-7s %10.3f %10.3f" $name $edge $layer [microns $x] [microns $y]]
    }
    close $file
    puts "Pins: [llength $rows] signal ports"

    check_written [list $lef $view_dir/mme.v $view_dir/mme.pg.v $pins]
    exit
}

# CORNER
# One corner a session, because with several corners loaded the model of
# the fast corner takes the slow corner's clock-to-output delays. The
# parasitics come first, then the hand-off SDC of each mode from them
# (flow/handoff_sdc.tcl), and the model last, from the function mode's.
set part [expr {[info exists ::env(VIEW_PART)] ? $::env(VIEW_PART) : ""}]
if {$part ni {parasitics model}} {
    error "VIEW_PART must be parasitics or model, not $part"
}
load_corners $database [list $corner]
set spef $view_dir/mme_$corner.spef
if {$part eq "parasitics"} {
    extract_routed_parasitics $view_dir/mme [list $corner]
    check_written [list $spef]
    exit
}
read_spef -corner $corner $spef

# MODEL CONSTRAINTS
# write_timing_model counts the delay of an input's driving cell into every
# arc of that input (0.10 ns on the clock at the slow corner, about 0.03 ns
# on a data input), and the chip puts its own drivers there. The model
# therefore reads the hand-off SDC without its set_driving_cell lines,
# that of the clock port included.
set handoff $view_dir/mme_func_$corner.sdc
set model_sdc $build_dir/views_model_func_$corner.sdc
set text [read_text $handoff]
set kept {}
set dropped {}
foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> ports]} {
        lappend dropped {*}$ports
        continue
    }
    if {[string match *set_driving_cell* $line]} {
        error "$handoff: set_driving_cell where it cannot be dropped: $line"
    }
    lappend kept $line
}
if {![llength $dropped]} {
    error "$handoff: no set_driving_cell line"
}
set file [open $model_sdc w]
puts $file "# Written by flow/views.tcl from $handoff, without its set_driving_cell lines."
puts -nonewline $file [join $kept \n]
close $file
read_constraints $model_sdc

# TIMING MODEL
# The model as write_timing_model gives it stays in the build folder, for
# the read-back to show that its nominal arcs are rejected. It gives the
# structure and the pins of the two libraries below, and every arc of it is
# timed again and must be matched at zero slew.
set written $build_dir/views_model_$corner.written.lib
write_timing_model -library_name mme_$corner -cell_name mme $written
set text [read_text $written]
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp "pin\\s*\\(\\s*\"?[regsub -all {[][]} $name {\\&}]\"?\\s*\\)" $text]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "$written has no pin for [llength $missing] ports, first [lindex $missing 0]"
}

# DERATES
set derates {}
foreach line $kept {
    if {[regexp {^set_timing_derate -(early|late) (\S+) -(cell_delay|net_delay)$} $line -> side value type]} {
        dict set derates $type $side $value
    } elseif {[string match set_timing_derate* $line]} {
        error "$model_sdc: unexpected derate: $line"
    }
}
foreach type {cell_delay net_delay} {
    foreach side {early late} {
        if {![dict exists $derates $type $side]} {
            error "$model_sdc: no $side derate on $type"
        }
    }
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
    error "$model_sdc: [llength $clocks] clocks, the model needs exactly one"
}
set clock [lindex $clocks 0]
set period [get_property $clock period]
set clock_ports {}
foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}

# EXCEPTIONS
# The reset's max delay ignores clock latency, so its arc is the delay to
# the synchronizer flops plus their recovery time, timed with the exception
# in place as the hand-off SDC times it. write_timing_model counts the
# clock insertion into that arc instead, so its written value is matched
# with the exceptions removed.
set max_delays {}
set exceptions {}
foreach line $kept {
    if {![regexp {^set_(false_path|max_delay|min_delay|multicycle_path) } $line]} continue
    set ends [regexp -all -inline -- {-(?:from|through|to) \[get_\w+ \{[^\}]*\}\]} $line]
    if {![llength $ends] || [regexp -- {-(rise|fall)_(from|through|to)} $line]} {
        error "$model_sdc: cannot remove the exception $line"
    }
    lappend exceptions $ends
    if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{([^\}]*)\}\] (\S+)$} $line -> ports value]} {
        foreach port [get_ports $ports] {
            dict set max_delays [get_full_name $port] $value
        }
    } elseif {![regexp {^set_false_path -hold -from \[get_ports \{[^\}]*\}\]$} $line]} {
        error "$model_sdc: the model cannot time the exception $line"
    }
}
unset_input_delay $inputs
unset_output_delay [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_clock_uncertainty 0 $clock

# SLEWS
# Every arc is timed at each of these transitions on clk and on the data
# inputs, up to the kit's max_transition, the largest slew that a chip may
# present at a pin.
set kit_lib [lindex [corner_views $corner] 0]
if {![regexp -line {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} [read_text $kit_lib] -> slew_limit]} {
    error "$kit_lib: no default_max_transition"
}
set slews [list 0 0.05 0.15 0.35 0.7 1.3 $slew_limit]

proc input_margins {inputs period max_delays} {
    set margins {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach {type property} {setup_rising slack_max hold_rising slack_min} {
                set slack [get_property $port ${property}_$rf]
                if {![string is double -strict $slack] || $slack in {INF -INF}} continue
                if {$type eq "hold_rising"} {
                    set margin [expr {-$slack}]
                } elseif {[dict exists $max_delays $name]} {
                    set margin [expr {[dict get $max_delays $name] - $slack}]
                } else {
                    set margin [expr {$period - $slack}]
                }
                dict set margins $name $type $rf $margin
            }
        }
    }
    return $margins
}

# DERATED CHECKS
# A setup or hold arc is the block's data delay from the input less its
# clock insertion, which the derates move in opposite directions, so the
# checks are timed with the derates in place: late data and early clock for
# setup, the reverse for hold. The same arcs go into both libraries.
set checks {}
foreach clock_slew $slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach data_slew $slews {
        set_input_transition $data_slew $inputs
        dict set checks $clock_slew $data_slew [input_margins $inputs $period $max_delays]
    }
}

# CLOCK TO OUTPUT
# Nominal, because the chip derates them as cell delays of the block's
# instance. The late library has the latest path to each output, the early
# library the earliest. A port load below the port's wire capacitance
# leaves its driver's delay unchanged in this session, so the load tables
# are write_timing_model's, each moved by the difference between the path
# in question at a clk transition and the latest path at zero transition,
# both at the hand-off SDC's output load.
unset_timing_derate
set_input_transition 0 $inputs
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);\s*\}} \
        $text -> load_index]} {
    error "$written: no load template"
}
set loads [split [string map {" " ""} $load_index] ,]
set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}

proc output_timing {outputs} {
    set timing {}
    foreach name $outputs {
        set pin [sta::find_pin $name]
        foreach side {min max} {
            foreach rf {rise fall} {
                set arrival [get_property $pin arrival_${side}_$rf]
                if {![string is double -strict $arrival] || $arrival in {INF -INF}} continue
                dict set timing $name $side cell_$rf $arrival
                dict set timing $name $side ${rf}_transition [get_property $pin slew_${side}_$rf]
            }
        }
    }
    return $timing
}

set delays {}
set latencies {}
foreach clock_slew $slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    dict set delays $clock_slew [output_timing $outputs]

    # The clock tree arcs are the least and the largest insertion at the
    # block's registers.
    tee -variable report -quiet [list report_clock_latency -clocks $clock -digits 6]
    set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $report]
    if {[llength $found] != 6} {
        error "report_clock_latency not parsed:\n$report"
    }
    foreach {- min max} $found rf {rise fall} {
        dict set latencies $clock_slew min_clock_tree_path cell_$rf $min
        dict set latencies $clock_slew max_clock_tree_path cell_$rf $max
    }
}

# The second load point lies above the wire capacitance of every output,
# so there the latest path timed again must give write_timing_model's arc.
set_input_transition 0 [get_ports $clock_ports]
set_load -pin_load [lindex $loads 1] [all_outputs]
set loaded [output_timing $outputs]

# WRITTEN ARCS
# Without derates and exceptions and at zero slew the checks must give the
# arcs of write_timing_model again.
foreach ends $exceptions {
    eval "unset_path_exceptions [join $ends]"
}
set nominal [input_margins $inputs $period {}]

# LIBRARIES
proc number_list {values} {
    return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

proc table {indent name template axes rows} {
    set lines [list "$indent$name\($template\) \{"]
    set number 0
    foreach axis $axes {
        lappend lines "$indent  index_[incr number]\([number_list $axis]\);"
    }
    set texts [lmap row $rows {number_list $row}]
    if {[llength $texts] == 1} {
        lappend lines "$indent  values\([lindex $texts 0]\);"
    } else {
        lappend lines "$indent  values\([lindex $texts 0], \\"
        foreach row [lrange $texts 1 end-1] {
            lappend lines "$indent         $row, \\"
        }
        lappend lines "$indent         [lindex $texts end]\);"
    }
    lappend lines "$indent\}"
    return $lines
}

proc close_to {value written tolerance} {
    return [expr {abs($value - $written) <= $tolerance}]
}

# A timing group of the written model, as pin, related pin, type and its
# tables as name, index and values.
proc timing_group {lines} {
    set group [dict create related "" type "" tables {}]
    set table ""
    foreach line $lines {
        if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            dict set group related $related
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            dict set group type $type
        } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
            dict set group sense $sense
        } elseif {[regexp {^\s*(\w+)\((\w+)\) \{$} $line -> table template]} {
            dict set group tables $table template $template
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
            dict set group tables $table index [split [string map {" " ""} $values] ,]
        } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
            dict set group tables $table values [split [string map {" " ""} $values] ,]
        } elseif {[regexp {^\s*\}$} $line]} {
            set table ""
        } elseif {[string trim $line] ne "timing() \{" && [string trim $line] ne ""} {
            error "unparsed line of a timing group: $line"
        }
    }
    return $group
}

set templates [list \
    "  lu_table_template(check_template) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1([number_list $slews]);" \
    "    index_2([number_list $slews]);" \
    "  \}" \
    "  lu_table_template(delay_template) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1([number_list $slews]);" \
    "    index_2([number_list $loads]);" \
    "  \}" \
    "  lu_table_template(clock_template) \{" \
    "    variable_1 : input_net_transition;" \
    "    index_1([number_list $slews]);" \
    "  \}"]

set libraries {min {} max {}}
set problems {}
set shifts {setup_rising {} hold_rising {}}
set arcs {}
set pin ""
set captured {}
set skip 0
foreach line [split $text \n] {
    if {$skip} {
        if {[regexp {^\s*\}$} $line]} {
            set skip 0
        }
        continue
    }
    if {[regexp {^\s*lu_table_template\(template_1\) \{$} $line]} {
        set skip 1
        foreach side {min max} {
            dict lappend libraries $side {*}$templates
        }
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
        set captured [list $line]
        set depth 1
        continue
    }
    if {[llength $captured]} {
        lappend captured $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth > 0} continue
        set group [timing_group $captured]
        set captured {}
        set type [dict get $group type]
        set related [dict get $group related]
        set tables [dict get $group tables]
        set inner "$indent  "
        set head [list "${indent}timing() \{"]
        if {$related ne ""} {
            if {$related ni $clock_ports} {
                lappend problems "$pin has an arc from $related"
                continue
            }
            lappend head "${inner}related_pin : \"$related\";"
        }
        if {[dict exists $group sense]} {
            lappend head "${inner}timing_sense : [dict get $group sense];"
        }
        lappend head "${inner}timing_type : $type;"
        set body {min {} max {}}
        switch $type {
            setup_rising - hold_rising {
                dict for {name table} $tables {
                    set rf [lindex [split $name _] 0]
                    if {[dict get $table template] ne "scalar" || $rf ni {rise fall}} {
                        lappend problems "$pin has a $type $name table on [dict get $table template]"
                        continue
                    }
                    set value [lindex [dict get $table values] 0]
                    if {![dict exists $nominal $pin $type $rf]} {
                        lappend problems "$pin $type $rf was not timed again"
                        continue
                    }
                    if {![close_to [dict get $nominal $pin $type $rf] $value 0.0001]} {
                        lappend problems "$pin $type $rf is $value in the model, [dict get $nominal $pin $type $rf] timed again"
                        continue
                    }
                    set rows {}
                    foreach clock_slew $slews {
                        set row {}
                        foreach data_slew $slews {
                            set margins [dict get $checks $clock_slew $data_slew]
                            if {![dict exists $margins $pin $type $rf]} {
                                lappend problems "$pin $type $rf has no check at slews $clock_slew and $data_slew"
                                continue
                            }
                            lappend row [dict get $margins $pin $type $rf]
                        }
                        lappend rows $row
                    }
                    if {![dict exists $max_delays $pin]} {
                        dict lappend shifts $type [expr {[lindex $rows 0 0] - $value}]
                    }
                    set lines [table $inner $name check_template [list $slews $slews] $rows]
                    dict lappend body min {*}$lines
                    dict lappend body max {*}$lines
                    dict incr arcs $type
                }
            }
            rising_edge {
                dict for {name table} $tables {
                    if {[dict get $table template] ne "template_1" || [dict get $table index] ne $loads} {
                        lappend problems "$pin has a $type $name table on [dict get $table template]"
                        continue
                    }
                    set values [dict get $table values]
                    if {![dict exists $delays 0 $pin max $name] || ![dict exists $loaded $pin max $name]} {
                        lappend problems "$pin $name was not timed again"
                        continue
                    }
                    set timed [dict get $loaded $pin max $name]
                    if {![close_to $timed [lindex $values 1] 0.0001]} {
                        lappend problems "$pin $name at [lindex $loads 1] pF is [lindex $values 1] in the model, $timed timed again"
                        continue
                    }
                    set reference [dict get $delays 0 $pin max $name]
                    foreach side {min max} {
                        set rows {}
                        foreach clock_slew $slews {
                            if {![dict exists $delays $clock_slew $pin $side $name]} {
                                lappend problems "$pin $name $side was not timed at slew $clock_slew"
                                continue
                            }
                            set shift [expr {[dict get $delays $clock_slew $pin $side $name] - $reference}]
                            lappend rows [lmap value $values {expr {$value + $shift}}]
                        }
                        dict lappend body $side {*}[table $inner $name delay_template [list $slews $loads] $rows]
                    }
                    dict incr arcs $type
                }
            }
            min_clock_tree_path - max_clock_tree_path {
                dict for {name table} $tables {
                    if {[dict get $table template] ne "scalar"} {
                        lappend problems "$pin has a $type $name table on [dict get $table template]"
                        continue
                    }
                    set row {}
                    foreach clock_slew $slews {
                        lappend row [dict get $latencies $clock_slew $type $name]
                    }
                    set value [lindex [dict get $table values] 0]
                    if {![close_to [lindex $row 0] $value 0.0001]} {
                        lappend problems "$pin $type $name is $value in the model, [lindex $row 0] timed again"
                    }
                    set lines [table $inner $name clock_template [list $slews] [list $row]]
                    dict lappend body min {*}$lines
                    dict lappend body max {*}$lines
                    dict incr arcs $type
                }
            }
            default {
                lappend problems "$pin has a $type arc"
            }
        }
        foreach side {min max} {
            dict lappend libraries $side {*}$head {*}[dict get $body $side] "$indent\}"
        }
        continue
    }
    foreach side {min max} {
        dict lappend libraries $side $line
    }
}
if {![dict exists $arcs setup_rising] || ![dict exists $arcs rising_edge]} {
    lappend problems "no setup or clock-to-output arc found"
}
if {[llength $problems]} {
    error "$written:\n[join [lrange $problems 0 19] \n]"
}
foreach type {setup_rising hold_rising} {
    set values [lsort -real [dict get $shifts $type]]
    puts [format "Derated %s: %d arcs besides the max delays, %+.4f to %+.4f ns at zero slew" \
        $type [llength $values] [lindex $values 0] [lindex $values end]]
}
puts "Tables: [join [lmap {type count} $arcs {string cat "$count $type"}] {, }], at [llength $slews] slews up to $slew_limit ns"

# SUPPLIES
# write_timing_model gives the supply ports as input pins. They become
# pg_pin groups at the corner's voltage, and every signal pin refers to them.
set block [ord::get_db_block]
set supplies {}
foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
        POWER { dict set supplies [$bterm getName] primary_power }
        GROUND { dict set supplies [$bterm getName] primary_ground }
    }
}
set power [dict keys [dict filter $supplies value primary_power]]
set ground [dict keys [dict filter $supplies value primary_ground]]
if {[llength $power] != 1 || [llength $ground] != 1} {
    error "$database: supplies {$supplies}, the model needs one power and one ground"
}
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $text nominal voltage]} {
    error "$written: no nom_voltage"
}

foreach {side role} {max late min early} {
    set library [join [dict get $libraries $side] \n]
    set title [format {^library \(mme_%s\) \{$} $corner]
    if {![regsub -line $title $library "library (mme_${corner}_$side) \{" library]} {
        error "$written: no library mme_$corner"
    }
    set maps [format "\n  voltage_map (%s, %s);\n  voltage_map (%s, 0.0);" $power $voltage $ground]
    set library [string map [list $nominal "$nominal$maps"] $library]
    dict for {name type} $supplies {
        set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n\\s*\\}"
        if {![regsub $pattern $library "\n\\1pg_pin ($name) {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" library]} {
            error "$written: $name is not the input pin that write_timing_model writes for a supply"
        }
    }
    set signals [regsub -all -line {^(\s*)pin\("[^"]+"\) \{$} $library \
        "&\n\\1  related_power_pin : $power;\n\\1  related_ground_pin : $ground;" library]
    if {$signals != [llength [get_ports *]] - [dict size $supplies]} {
        error "$written: $signals signal pins for [llength [get_ports *]] ports and [dict size $supplies] supplies"
    }

    # write_timing_model ends the cell's area without a semicolon.
    if {![regsub -line {^(\s*area : [0-9.]+) ?$} $library {\1;} library]
        && ![regexp -line {^\s*area : [0-9.]+;$} $library]} {
        error "$written: no area of the cell"
    }

    # HEADER
    set lib $view_dir/mme_${corner}_$side.lib
    set header "/*
 * Timing model of mme in function mode at the $corner corner, $role paths,
 * written by flow/views.tcl with write_timing_model from $database,
 * $spef and $model_sdc.
 * Regenerate it with make views. Read it with read_liberty -$side, and
 * mme_${corner}_[dict get {max min min max} $side].lib with -[dict get {max min min max} $side].
 *
 * The clock-to-output arcs are the [dict get {max latest min earliest} $side] path to each output, nominal.
 * The chip must derate them as cell delays of this instance, late
 * [dict get $derates cell_delay late] and early [dict get $derates cell_delay early], and must set no -cell_check derate on it.
 * The setup and hold arcs are the same in both libraries and carry the
 * sign-off derates of the block's cells and nets (set_timing_derate
 * -cell_delay -early [dict get $derates cell_delay early] -late [dict get $derates cell_delay late], -net_delay -early [dict get $derates net_delay early] -late [dict get $derates net_delay late]): late
 * data and early clock for setup, the reverse for hold. The rst_n arc is
 * its delay to the synchronizer flops plus their recovery time, without
 * the block's clock insertion, for a max delay that ignores clock latency.
 * Every arc is characterized from 0 to $slew_limit ns on clk and on the
 * data inputs, the kit's max_transition.
 *
 * $power is the primary power at $voltage V and $ground the primary ground.
 */
"
    set file [open $lib w]
    puts -nonewline $file "$header$library"
    close $file
    check_written [list $lib]
}
puts "Model: [llength [get_ports *]] ports at the $corner corner,\
    $signals signal pins on $power and $ground at $voltage V"
