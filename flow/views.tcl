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
# the read-back to show that its nominal arcs are rejected.
set lib $view_dir/mme_$corner.lib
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

# DERATED CHECKS
# write_timing_model leaves the derates out of every arc. A setup or hold
# arc is the block's data delay from the input less its clock insertion,
# which the derates move in opposite directions, so no factor on the arc
# can stand in for them. Each check is therefore timed again with every
# input at 0 ns from clk and no uncertainty, first with the derates, then
# without them, which must give the written arc. The path exceptions are
# removed for this, because write_timing_model counts the clock insertion
# into the rst_n arc although its max delay ignores clock latency.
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
foreach line $kept {
    if {![regexp {^set_(false_path|max_delay|min_delay|multicycle_path) } $line]} continue
    set ends [regexp -all -inline -- {-(?:from|through|to) \[get_\w+ \{[^\}]*\}\]} $line]
    if {![llength $ends] || [regexp -- {-(rise|fall)_(from|through|to)} $line]} {
        error "$model_sdc: cannot remove the exception $line"
    }
    eval "unset_path_exceptions [join $ends]"
}
unset_input_delay $inputs
unset_output_delay [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_clock_uncertainty 0 $clock

set margins {}
foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
        unset_timing_derate
    }
    foreach port $inputs {
        foreach rf {rise fall} {
            foreach {type property} {setup_rising slack_max hold_rising slack_min} {
                set slack [get_property $port ${property}_$rf]
                if {![string is double -strict $slack] || $slack in {INF -INF}} continue
                set margin [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
                dict set margins $pass [get_full_name $port] $type $rf $margin
            }
        }
    }
}

# The checks are scalar tables, one value each for a rising and a falling input.
set lines {}
set pin ""
set type ""
set rf ""
set problems {}
set shifts {setup_rising {} hold_rising {}}
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related] && $related ni $clock_ports} {
        lappend problems "$pin has an arc from $related"
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> rf template]} {
        if {$type ni {setup_rising hold_rising} || $template ne "scalar"} {
            lappend problems "$pin has a $type check with a $template table"
            set rf ""
        }
    } elseif {$rf ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> before value after]} {
        if {![dict exists $margins nominal $pin $type $rf] || ![dict exists $margins derated $pin $type $rf]} {
            lappend problems "$pin $type $rf was not timed again"
        } elseif {abs([dict get $margins nominal $pin $type $rf] - $value) > 0.0001} {
            lappend problems "$pin $type $rf is $value in the model, [dict get $margins nominal $pin $type $rf] timed again"
        } else {
            set derated [dict get $margins derated $pin $type $rf]
            dict lappend shifts $type [expr {$derated - $value}]
            set line [format {%s%.5f%s} $before $derated $after]
        }
        set rf ""
    }
    lappend lines $line
}
set checks [expr {[llength [dict get $shifts setup_rising]] + [llength [dict get $shifts hold_rising]]}]
if {!$checks} {
    lappend problems "no setup or hold arc found"
}
if {[llength $problems]} {
    error "$written:\n[join [lrange $problems 0 19] \n]"
}
set text [join $lines \n]
foreach type {setup_rising hold_rising} {
    set values [lsort -real [dict get $shifts $type]]
    puts [format "Derated %s: %d arcs, %+.4f to %+.4f ns" $type [llength $values] [lindex $values 0] [lindex $values end]]
}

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
set maps [format "\n  voltage_map (%s, %s);\n  voltage_map (%s, 0.0);" $power $voltage $ground]
set text [string map [list $nominal "$nominal$maps"] $text]
dict for {name type} $supplies {
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n\\s*\\}"
    if {![regsub $pattern $text "\n\\1pg_pin ($name) {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" text]} {
        error "$written: $name is not the input pin that write_timing_model writes for a supply"
    }
}
set signals [regsub -all -line {^(\s*)pin\("[^"]+"\) \{$} $text \
    "&\n\\1  related_power_pin : $power;\n\\1  related_ground_pin : $ground;" text]
if {$signals != [llength [get_ports *]] - [dict size $supplies]} {
    error "$written: $signals signal pins for [llength [get_ports *]] ports and [dict size $supplies] supplies"
}

# write_timing_model ends the cell's area without a semicolon.
if {![regsub -line {^(\s*area : [0-9.]+) ?$} $text {\1;} text] && ![regexp -line {^\s*area : [0-9.]+;$} $text]} {
    error "$written: no area of the cell"
}

# HEADER
set header "/*
 * Timing model of mme in function mode at the $corner corner, written by
 * flow/views.tcl with write_timing_model from $database,
 * $spef and $model_sdc.
 * Regenerate it with make views.
 *
 * The setup and hold arcs carry the sign-off derates of the block's cells and
 * nets (set_timing_derate -cell_delay -early [dict get $derates cell_delay early] -late [dict get $derates cell_delay late],
 * -net_delay -early [dict get $derates net_delay early] -late [dict get $derates net_delay late]). For setup the data path inside the
 * block is taken late and its clock insertion early, for hold the reverse.
 * The clock-to-output and clock tree arcs are nominal, because each of them
 * serves both setup and hold at the chip. The chip must derate them as cell
 * delays of this instance, late [dict get $derates cell_delay late] and early [dict get $derates cell_delay early], and must set no
 * -cell_check derate on it, which would count the block's derates twice.
 * Every arc is characterized at zero slew on its inputs.
 *
 * $power is the primary power at $voltage V and $ground the primary ground.
 */
"
set file [open $lib w]
puts -nonewline $file "$header$text"
close $file
puts "Model: [llength [get_ports *]] ports at the $corner corner, $checks checks derated,\
    $signals signal pins on $power and $ground at $voltage V"

check_written [list $lib]
