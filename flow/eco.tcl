source flow/lib.tcl
source flow/wires.tcl
file mkdir $report_dir
set corners $repair_corners
# The ECO runs in rounds: round 1 on the routing stage's database, each
# later round on the one before's, each reading the parasitics that were
# extracted from its input. A round sees the wires that the round before
# routed again, where that round could only estimate them.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_in [dict get {1 6_route 2 6_eco1 3 6_eco2 4 6_eco3 5 6_eco4} $eco_round]
set eco_out [dict get {1 6_eco1 2 6_eco2 3 6_eco3 4 6_eco4 5 6_eco} $eco_round]
puts "ECO round $eco_round: $eco_in -> $eco_out"
# Rounds 1 and 2 start from the clock trim of their input (flow/clock_trim.tcl).
set trimmed [expr {$eco_round <= 2}]
load_corners $build_dir/[expr {$trimmed ? "${eco_in}_trim" : $eco_in}].odb $corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set block [ord::get_db_block]

# ECO ON THE ROUTED BLOCK
# The misses that are left after detailed routing are repaired on the
# extracted parasitics of the routed database, setup first, then hold at
# the slow and fast corners. Only new, resized and moved cells are
# legalized, and only the nets whose pins changed are routed again.
# repair_design is left out, because it counts antenna diodes as fanout and
# split 26 routed nets with buffers that then lay far from their loads (a
# setup miss of 0.85 ns). Extraction in this session would leave diagonal
# patches on the wires that the detailed router then refuses (DRT-1010), so
# the routing stage's SPEF files of the same database are read.
read_routed_parasitics $build_dir/$eco_in $corners
report_corner_timing $report_dir/${eco_out}_before_corners.txt $corners

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set pins_before [net_pins]
set cells_before [cell_state]
set trim_nets {}
if {$trimmed} {
    set file [open $build_dir/${eco_in}_trim_changes.txt]
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} continue
        if {![regexp {^(cell|net|removed) (\S+)$} $line -> kind name]} {
            error "${eco_in}_trim_changes.txt: unread line $line"
        }
        switch $kind {
            cell { dict unset cells_before $name }
            net {
                dict unset pins_before $name
                lappend trim_nets $name
            }
        }
    }
    close $file
}

set stage_start [clock seconds]
global_route -start_incremental
proc larger_in_family {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib_cell [get_lib_cells */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp {_([0-9]+)$} $name -> other] || $name ne "${family}_$other"} continue
        if {$name in $::dont_use} continue
        if {$other > $size && ($best eq "" || $other < $best_size)} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

if {$eco_round < 5} {
    # Rounds 2 to 4 start with two changes to the structure, chosen on the paths
    # that fail on the extracted wires; sizing follows. After sizing, the
    # resizer's estimate of the nets it touched is no longer the routed one
    # (round 1 ended at +0.001 ns in its own view, -0.21 ns once routed), so
    # the paths are picked before it.
    # Long wires behind cells that have no larger size (sg13g2_xor2_1 driving
    # 48 fF at a 0.74 ns slew, 0.26 ns short after a sizing-only second round):
    # the resizer's own buffering stops on the routed block (RSZ-0074: no tree
    # from the global routes), so each such driver on a path that fails gets one
    # buffer beside it, which then drives the long wire.
    set long_wire_buffers 0
    set removed_buffers 0
    if {$eco_round >= 2} {
        # Buffers in series: on a path that still fails, a buffer whose input
        # net feeds only it, from a buffer of at least its size, and that drives
        # under 35 fF, costs a buffer delay for nothing once routed (an SRAM
        # read path ran through four such buffers, 0.15 ns each, and missed by
        # 0.014 ns at sign-off). It is removed unless its own driver is removed
        # too, so that no chain loses two buffers in a row. Hold buffers and the
        # SRAM pin buffers stay.
        set removable {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
                set inst [get_cells -of_objects $pin]
                set name [get_full_name $inst]
                if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $inst ref_name] -> size]} continue
                if {[string match hold* $name] || [string match sram_* $name]} continue
                set in_net [get_nets -of_objects [get_pins $name/A]]
                if {[llength [get_pins -of_objects $in_net -filter "direction==input"]] != 1} continue
                set driver [get_pins -of_objects $in_net -filter "direction==output"]
                if {[llength $driver] != 1} continue
                set driver_cell [get_cells -of_objects $driver]
                if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $driver_cell ref_name] -> driver_size]
                    || $driver_size < $size} continue
                set load [sta::Net_capacitance [sta::find_net [get_full_name [get_nets -of_objects $pin]]] [sta::cmd_scene] max]
                if {$load >= 35e-15} continue
                dict set removable $name [get_full_name $driver_cell]
            }
        }
        set names {}
        dict for {name driver} $removable {
            if {[dict exists $removable $driver]} continue
            lappend names $name
        }
        # remove_buffers stops in the incremental global route (GRT-0703), so
        # each buffer is taken out by hand: its loads move to its input net.
        foreach name $names {
            set in_net [get_nets -of_objects [get_pins $name/A]]
            set out_net [get_nets -of_objects [get_pins $name/X]]
            if {[llength [get_ports -quiet -of_objects $out_net]]} continue
            set loads [get_pins -of_objects $out_net -filter "direction==input"]
            puts "ECO buffers in series: removing $name ([llength $loads] loads)"
            disconnect_pin $in_net [get_pins $name/A]
            disconnect_pin $out_net [get_pins $name/X]
            foreach load $loads {
                disconnect_pin $out_net $load
                connect_pin $in_net $load
            }
            delete_instance [get_cells $name]
            delete_net $out_net
            incr removed_buffers
        }
        set drivers {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
                if {[get_property $pin slew_max] < 0.5} continue
                set inst [get_cells -of_objects $pin]
                if {[larger_in_family [get_property $inst ref_name]] ne ""} continue
                lappend drivers [get_full_name $pin]
            }
        }
        foreach name [lsort -unique $drivers] {
            set pin [get_pins $name]
            set net [get_full_name [get_nets -of_objects $pin]]
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [$inst getLocation] x y
            puts "ECO long wire: buffer after $name ([get_property $pin slew_max] ns) on $net"
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [microns $x] [microns $y]] \
                -buffer_name eco_long_$long_wire_buffers -net_name eco_long_net_$long_wire_buffers
            incr long_wire_buffers
        }
    }
    puts "ECO long wire: $long_wire_buffers buffers; buffers in series: $removed_buffers removed"
    # Setup is repaired by sizing and pin swaps only: the resizer's buffer
    # removal move crashed it, and its buffering stops on the routed block
    # (above). The SPEF already carries sign-off's corner factors, so the
    # margins are small. With 0.05 for setup and 0.10 for hold, the ECO changed
    # 990 cells and 4,269 nets, and its detailed route took 4,075 s; with
    # these, round 1 changed 337 cells and 816 nets and routed in 389 s. The
    # 5 ps of setup margin keeps the kit's view, the tighter one, above the
    # +0.002 ns that release 1.0 ended at with none.
    # Rounds 3 and 4 swap no pins. A swap moves two nets to other pins, and
    # both are routed anew: in release 1.1's third round seven swaps gave
    # +0.014 ns in the resizer's view and -0.239 ns once routed, with no
    # round left to correct them.
    set setup_moves [expr {$eco_round <= 2 ? "sizeup,swap" : "sizeup"}]
    repair_timing -setup -setup_margin 0.005 -sequence $setup_moves -verbose
    repair_timing -hold -hold_margin 0.03 -verbose

    # Slew and load limits: the driver of each net that breaks one is sized up
    # within its own family (nor4_1 to nor4_2 and so on) until the net passes or
    # the family ends. repair_design is not used here (see above). The misses
    # seen so far were single gates that placement had left 400 um from their
    # loads, and one flop whose output net had grown past 300 fF. Slew is held
    # to 2.0 ns here, 80% of the kit's 2.507 ns: a 450 um net of a nor4_1 went
    # from under the limit to 2.77 ns when the ECO routed other nets beside it
    # (coupling 30 to 49 fF). The design-wide limit is lifted again afterwards,
    # which leaves each pin with its own limit from the Liberty.
    set_max_transition 2.0 [current_design]
    proc electrical_violators {} {
        tee -variable log -quiet {report_check_types -max_slew -max_capacitance -violators -digits 4}
        set pins {}
        foreach line [split $log \n] {
            if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
        return [lsort -unique $pins]
    }

    set electrical_resized 0
    set electrical_buffered {}
    for {set round 0} {$round < 4} {incr round} {
        set drivers {}
        foreach pin [electrical_violators] {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                lappend drivers [get_full_name [get_cells -of_objects $driver]]
            }
        }
        set drivers [lsort -unique $drivers]
        if {![llength $drivers]} break
        set sized 0
        foreach name $drivers {
            set inst [get_cells $name]
            set cell [get_property $inst ref_name]
            set larger [larger_in_family $cell]
            # A driver without a larger size gets a buffer beside it, which
            # takes over the long wire (a nand3_1 with a 780 um net to its
            # one load read 2.14 ns in release 1.1).
            if {$larger eq ""} {
                set pin [get_pins -of_objects $inst -filter "direction==output"]
                set net [get_full_name [get_nets -of_objects $pin]]
                if {[dict exists $electrical_buffered $net]} {
                    puts "ECO electrical: $name ($cell) has no larger size and its net is buffered already"
                    continue
                }
                set db_inst [[ord::get_db_block] findInst $name]
                lassign [$db_inst getLocation] x y
                set buffer eco_electrical_[dict size $electrical_buffered]
                puts "ECO electrical: $name ($cell) has no larger size, $buffer beside it on $net"
                insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [microns $x] [microns $y]] \
                    -buffer_name $buffer -net_name ${buffer}_net
                dict set electrical_buffered $net $buffer
                incr sized
                continue
            }
            puts "ECO electrical: $name $cell -> $larger"
            replace_cell $inst $larger
            incr sized
        }
        incr electrical_resized $sized
        if {!$sized} break
    }
    puts "ECO electrical: $electrical_resized drivers sized up or buffered ([dict size $electrical_buffered] buffers),\
        [llength [electrical_violators]] pins still over a limit or 2.0 ns"
    set_max_transition 10.0 [current_design]
}

# ANTENNA ROUND
# Round 5 only adds diodes. The kit's antenna deck without its diode credit
# (flow/probe_antenna.sh, run on round 4's GDS) lists gates whose wires up to
# some layer reach no diffusion, which check_antennas passes because it
# credits the driver. Each listed gate's cell gets a diode on every input
# net beside it, which protects the wires from Metal1 up.
set antenna_diodes 0
if {$eco_round == 5} {
    set summary $::env(ANTENNA_SUMMARY)
    set file [open $summary]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {![regexp {^gates over the limit: (\d+)$} [lindex $lines 0] -> listed] || $listed != [llength $lines] - 1} {
        error "$summary: unread header or count"
    }
    set gates {}
    foreach line [lrange $lines 1 end] {
        if {![regexp {^\s*[0-9.]+\s+\S+\s+\S+\s+\((.*)\)$} $line -> polygon]} {
            error "$summary: unread line $line"
        }
        set xs {}
        set ys {}
        foreach point [split $polygon ";"] {
            lassign [split $point ","] x y
            lappend xs $x
            lappend ys $y
        }
        set x [database_units [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
        set y [database_units [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
        set found NULL
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set found $inst
                break
            }
        }
        if {$found eq "NULL"} {
            error "no cell under the listed gate at [microns $x] [microns $y]"
        }
        dict set gates [$found getName] $found
    }
    # By name, since the probe's report lists gates of equal ratio in the
    # order of its threads, and the diodes are numbered in this order.
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    foreach name [lsort [dict keys $gates]] {
        set inst [dict get $gates $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set diode [odb::dbInst_create $block $diode_master "antenna_eco_$antenna_diodes"]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            puts "ECO antenna: diode antenna_eco_$antenna_diodes on [$net getName] at $name/[[$iterm getMTerm] getName]"
            incr antenna_diodes
        }
    }
    puts "ECO antenna: [dict size $gates] cells listed, $antenna_diodes diodes added"
}

# Unchanged cells are locked while the detailed placer legalizes, so that
# only the cells that repair added or resized move.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr changed_cells
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed, or whose cells moved or changed size,
# loses its wires and is routed again.
set pins_after [net_pins]
set cells_after [cell_state]
set touched [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: $changed_cells new or resized cells, [dict size $touched] nets touched, $destroyed wires removed"

# TRIM NETS
# The incremental router takes up a net that is made in this session, or
# one whose pins move to another GCell here, and not a net that an earlier
# session made without a route. The trim makes and changes its nets in a
# session of its own, so each of them is made again here, with the same
# name, type, rule and pins.
set remade 0
foreach name [lsort -unique $trim_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set keep [$net isDoNotTouch]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    $net setDoNotTouch $keep
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach bterm $bterms {
        $bterm connect $net
    }
    incr remade
}
puts "ECO: $remade nets of the clock trim made again for the router"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_out}_congestion.rpt
puts "ECO repair: [expr {[clock seconds] - $stage_start}] s"

# DETAILED ROUTE
# A round that changed nothing leaves the routing as it is: the detailed
# router would otherwise run its first passes over the whole block again.
if {$changed_cells || [dict size $touched]} {
    set stage_start [clock seconds]
    detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter 30 -verbose 1
    puts "ECO detailed route: [expr {[clock seconds] - $stage_start}] s"

    set rounds 0
    while {[check_antennas -report_file $report_dir/${eco_out}_antennas.txt] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -allow_congestion
        global_connect
        detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -droute_end_iter 30 -verbose 1
        incr rounds
    }
} else {
    puts "ECO: nothing changed, routing kept"
}
puts "Antennas: [check_antennas -report_file $report_dir/${eco_out}_antennas.txt] nets over the limit"
check_placement -verbose -report_file_name $report_dir/${eco_out}_check.txt
require_wires "ECO round $eco_round"

write_db $build_dir/$eco_out.odb

# Round 4's layout is streamed for the antenna probe that round 5 reads.
if {$eco_round == 4} {
    write_def $build_dir/$eco_out.def
    stream_gds $build_dir/$eco_out.def $build_dir/$eco_out.gds $build_dir/${eco_out}_stream.py
}

# TIMING
extract_routed_parasitics $build_dir/$eco_out $corners
report_timing $eco_out
report_corner_timing $report_dir/${eco_out}_corners.txt $corners
