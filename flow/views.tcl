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

if {$corner eq "common"} {
    load_stage $database
    set block [ord::get_db_block]

    # ABSTRACT
    # Each layer that the block uses is closed over the extent of its
    # shapes, so the chip can cross the block on TopMetal2 only.
    set lef $view_dir/mme.lef
    write_abstract_lef -bloat_occupied_layers $lef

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
set lib $view_dir/mme_$corner.lib
write_timing_model -library_name mme_$corner -cell_name mme $lib
set text [read_text $lib]
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp "pin\\s*\\(\\s*\"?[regsub -all {[][]} $name {\\&}]\"?\\s*\\)" $text]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "$lib has no pin for [llength $missing] ports, first [lindex $missing 0]"
}
puts "Model: [llength [get_ports *]] ports at the $corner corner"

check_written [list $lib]
