source flow/setup.tcl

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# KIT
proc read_layouts {} {
    global tech_lef cell_lef sram_lef
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
}

proc read_timing_views {} {
    global cell_lib sram_lib
    read_liberty $cell_lib(slow)
    read_liberty $sram_lib(slow)
}

proc load_stage {database} {
    global thread_count dont_use
    set_thread_count $thread_count
    read_db $database
    read_timing_views
    set_dont_use $dont_use
}

# Every STA message while the SDC is read is fatal, because a warning there
# is usually an object that no longer matches after an RTL change.
proc read_constraints {sdc} {
    tee -variable log -quiet [list read_sdc $sdc]
    puts -nonewline $log
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $log line]} {
        error "$sdc: $line"
    }
}

# Until the chains are stitched, the scan inputs of every scan flop float and
# show up as unconstrained endpoints. So do the tied data and scan inputs of
# the spare flops. Both are counted, every other line of check_setup is
# fatal.
proc check_constraints {report {checks {}}} {
    tee -file $report -variable log -quiet [list check_setup -verbose {*}$checks]
    set heading ""
    set problems {}
    set floating 0
    set tied 0
    foreach line [split $log \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        if {[regexp {^\s+(\S+)$} $line -> item]} {
            if {[string match "*unconstrained endpoints*" $heading] && [is_floating_scan_pin $item]} {
                incr floating
            } elseif {[string match "*unconstrained endpoints*" $heading] && [is_tied_spare_pin $item]} {
                incr tied
            } else {
                lappend problems "$heading $item"
            }
        } elseif {[string trim $line] ne ""} {
            lappend problems $line
        }
    }
    set file [open $report a]
    puts $file "floating scan inputs, not yet stitched: $floating"
    puts $file "tied spare flop inputs: $tied"
    close $file
    puts "check_setup: [llength $problems] problems, $floating floating scan inputs, $tied tied spare flop inputs"
    if {[llength $problems]} {
        puts [join [lrange $problems 0 19] \n]
        error "check_setup is not clean, see $report"
    }
}

proc is_floating_scan_pin {name} {
    if {![regexp {/(SCD|SCE)$} $name]} {
        return 0
    }
    set pin [sta::find_pin $name]
    return [expr {$pin ne "NULL" && [$pin net] eq "NULL"}]
}

# SPARE CELLS
# The spare groups for metal-only ECOs, by kind and cell. Their cells are
# named spare_<kind>_<column>_<row>.
set spare_kinds {
    inv sg13g2_inv_2
    buf sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1
    flop sg13g2_sdfrbpq_1
    tiehi sg13g2_tiehi
    tielo sg13g2_tielo
}

proc is_tied_spare_pin {name} {
    global tie_high tie_low
    if {![regexp {^spare_flop_\d+_\d+/(D|SCD|SCE)$} $name]} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction==output"]
    if {[llength $drivers] != 1} {
        return 0
    }
    return [expr {[get_property [get_cells -of_objects $drivers] ref_name] in [list [lindex $tie_high 0] [lindex $tie_low 0]]}]
}

# PARASITICS
# The technology LEF gives the RC of an isolated wire, about half the
# capacitance that extraction finds in a routed block. The kit's LibreLane
# configuration carries per-layer values fitted to extraction, so the
# estimates before routing are read from there.
proc set_wire_parasitics {} {
    set config $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl
    set file [open $config]
    set text [read $file]
    close $file
    set layers [regexp -all -inline -line {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $text]
    set vias [regexp -all -inline -line {^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $text]
    if {[llength $layers] != 5 * 2 * 4 || [llength $vias] == 0} {
        error "layer RC not found in $config"
    }
    foreach {- layer kind value} $layers {
        dict set rc $layer $kind $value
    }
    dict for {layer values} $rc {
        set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
    }
    foreach {- via value} $vias {
        if {$via ne "Cont"} {
            set_layer_rc -via $via -resistance $value
        }
    }
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
}

# OBJECTS
proc find_srams {} {
    global sram_cell
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_cell} {
            dict set found [$inst getName] $inst
        }
    }
    set srams {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend srams [dict get $found $name]
    }
    return $srams
}

# LEGALITY
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set problems {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
                && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "illegal macros:\n[join $problems \n]"
    }
    puts "Macros: [llength $macros] legal"
}

# Every supply pin of every instance must sit on a supply net, and each
# supply net must pass check_power_grid. Before placement only the fixed
# instances can reach the grid.
proc check_supplies {report {stage placed}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set file [open $report w]
    puts $file "unconnected supply pins: [llength $open]"
    foreach pin [lrange $open 0 99] {
        puts $file "  $pin"
    }
    close $file
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, see $report"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
            check_power_grid -net [$net getName] {*}$options -error_file $report.[$net getName]
        }
    }
}

# REPORTS
proc report_utilization {report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set file [open $report w]
    puts $file "# $::thread_label"
    puts $file [format "%-28s %12.1f" "core area (um2)" $core_area]
    puts $file [format "%-28s %12d" "standard cells" $cells]
    puts $file [format "%-28s %12.1f" "standard-cell area (um2)" $cell_area]
    puts $file [format "%-28s %12.1f" "macro area (um2)" $macro_area]
    puts $file [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $file
    puts [exec cat $report]
}

proc report_timing {prefix} {
    global report_dir
    report_worst_slack -max > $report_dir/${prefix}_wns.txt
    report_tns > $report_dir/${prefix}_tns.txt
    set file [open $report_dir/${prefix}_paths.txt w]
    puts $file "# $::thread_label"
    close $file
    report_checks -path_delay max -group_path_count 10 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 3 >> $report_dir/${prefix}_paths.txt
    set file [open $report_dir/${prefix}_electrical.txt w]
    puts $file "# $::thread_label"
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        >> $report_dir/${prefix}_electrical.txt
    report_path_summary $report_dir/${prefix}_worst.txt
    puts "[exec cat $report_dir/${prefix}_wns.txt] [exec cat $report_dir/${prefix}_tns.txt]"
}

# One line a path for the worst ten: slack, logic levels without buffers,
# all cells on the path, start and end.
proc report_path_summary {report} {
    set file [open $report w]
    puts $file "# $::thread_label"
    puts $file [format "%8s %6s %6s  %s" slack levels cells "startpoint -> endpoint"]
    foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
        set levels 0
        set cells 0
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            incr cells
            if {![string match {sg13g2_buf_*} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr levels
            }
        }
        puts $file [format "%8.3f %6d %6d  %s -> %s" [get_property $path slack] $levels $cells \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $file
}

# PINS
proc expand_pins {names} {
    set pins {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $name -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$bus\[$bit\]"
            }
        } else {
            lappend pins $name
        }
    }
    return $pins
}

# REGIONS
# The detailed placer keeps every cell out of a region that it does not
# belong to. Cells that global placement or repair left in a capture region
# join it. Cells left in a channel or over an SRAM are moved just west of the
# stack, since the nearest free rows are otherwise beyond the placer's reach.
proc settle_region_strays {} {
    set block [ord::get_db_block]
    set captures {}
    foreach region [$block getRegions] {
        if {[string match capture_* [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend captures [list $region [lindex [$region getGroups] 0] $box]
            }
        }
    }
    set stack_x1 {}
    foreach sram [find_srams] {
        set box [$sram getBBox]
        lappend stack_x1 [$box xMin]
        lappend stack_y1 [$box yMin]
        lappend stack_y2 [$box yMax]
    }
    set stack_x1 [tcl::mathfunc::min {*}$stack_x1]
    set stack_y1 [tcl::mathfunc::min {*}$stack_y1]
    set stack_y2 [tcl::mathfunc::max {*}$stack_y2]
    set west [expr {$stack_x1 - [database_units 12.0]}]
    set adopted 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= $west && $y >= $stack_y1 && $y < $stack_y2} {
            $inst setLocation [expr {$west - [$cell getDX]}] [$cell yMin]
            incr moved
            continue
        }
        foreach entry $captures {
            lassign $entry region group box
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "Regions: $adopted cells adopted, $moved moved off the SRAM stack"
}

# CORNERS
# The slow views come from setup.tcl. The fast corner is the kit's 1.32 V,
# -40 C library, whose SRAM view is characterized at -55 C. Sign-off reads
# the flow scripts' platform copies of the cell views (revision 0.1.3, the
# kit's are 0.1.4), which differ in delay tables and capacitance ranges, so
# repair also sees them as the corners slow_platform and fast_platform.
# Their SRAM views are the kit's: the platform copies differ only in the
# output load limit, which they give as 6.4e-14 in picofarads and which
# stops repair_design (RSZ-0169).
proc corner_views {corner} {
    global kit cell_lib sram_lib sram_cell
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    switch $corner {
        slow {
            return [list $cell_lib(slow) $sram_lib(slow)]
        }
        typical {
            return [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
        }
        fast {
            return [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
        }
        slow_platform {
            return [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib(slow)]
        }
        fast_platform {
            return [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
        }
    }
    error "unknown corner $corner"
}

# The corners that repair works on.
set repair_corners {slow fast slow_platform fast_platform}

proc load_corners {database corners} {
    global thread_count dont_use
    set_thread_count $thread_count
    define_corners {*}$corners
    foreach corner $corners {
        foreach view [corner_views $corner] {
            read_liberty -corner $corner $view
        }
    }
    read_db $database
    set_dont_use $dont_use
}

proc report_corner_timing {report corners} {
    set file [open $report w]
    puts $file "# $::thread_label"
    puts $file [format "%-14s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set values {}
        foreach min_max {max min} {
            lappend values [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}]
            lappend values [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
        }
        puts $file [format "%-14s %10.3f %12.2f %10.3f %12.2f" $corner {*}$values]
    }
    close $file
    puts [exec cat $report]
}

# ROUTED PARASITICS
# The kit has one set of pattern rules, nominal only. Sign-off takes its
# capacitance times 1.12 for the slow corner and 0.88 for the fast one, so
# each corner's SPEF is written with the same factor.
proc extract_routed_parasitics {prefix corners} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    foreach corner $corners {
        set base [lindex [split $corner _] 0]
        if {![info exists written($base)]} {
            set factor [dict get {slow 1.12 typical 1.0 fast 0.88} $base]
            adjust_rc -cc_factor $factor -gndc_factor $factor -res_factor 1.0
            write_spef ${prefix}_$base.spef
            set written($base) 1
        }
    }
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_[lindex [split $corner _] 0].spef
    }
}

# The routed SPEF of each corner, read into every corner of the same name.
proc read_routed_parasitics {prefix corners} {
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_[lindex [split $corner _] 0].spef
    }
}

# CHANNEL CELLS
# Cells that repair leaves in an SRAM channel join the channel's region, so
# that the detailed placer keeps them beside the SRAM pins that they serve
# instead of moving them off the stack. A buffer put right at an SRAM pin
# lies in the halo row, so the test reaches 8 um past the region's edges.
# Clock-tree buffers never join, since their wires would cross the SRAMs.
proc adopt_channel_cells {} {
    set block [ord::get_db_block]
    set margin [database_units 8.0]
    set channels {}
    foreach region [$block getRegions] {
        if {[string match channel_* [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend channels [list $region [lindex [$region getGroups] 0] $box]
            }
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach entry $channels {
            lassign $entry region group box
            if {$x >= [$box xMin] && $x < [$box xMax]
                && $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                $region addInst $inst
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "Channels: $adopted cells adopted"
}

# GDS
# KLayout reads the DEF with the kit's technology file and layer map in
# place. The LEF files are given by absolute path, since the technology
# file would look for them beside the DEF, and the cells are taken from the
# kit's GDS files.
proc stream_gds {def gds script} {
    global tech_lef cell_lef sram_lef kit sram_cell design
    set file [open $script w]
    puts $file "# Written by flow/lib.tcl for one GDS stream.
import sys
import pya

technology = pya.Technology()
technology.load('$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt')
options = technology.load_layout_options
options.lefdef_config.map_file = '$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/' + options.lefdef_config.map_file
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = \['$tech_lef', '$cell_lef', '$sram_lef'\]
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = \['$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds', '$kit/sg13g2_sram/gds/$sram_cell.gds'\]

layout = pya.Layout()
layout.read('$def', options)
# The SRAM's GDS holds a few empty bit-cell placeholders of the kit.
empty = \[cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith('RM_IHPSG13_1P_BITKIT_')\]
if empty or len(layout.top_cells()) != 1 or layout.top_cell().name != '$design':
    print('stream: empty cells', empty, 'top cells', \[cell.name for cell in layout.top_cells()\])
    sys.exit(1)
layout.write('$gds')
print('stream: %d cells written to $gds' % layout.cells())
"
    close $file
    exec klayout -b -r $script >@ stdout 2>@ stderr
}
