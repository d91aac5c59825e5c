source flow/lib.tcl
file mkdir $report_dir
set corners {slow fast}
load_corners $build_dir/6_route.odb $corners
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
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_route_$corner.spef
}
report_corner_timing $report_dir/eco_before_corners.txt $corners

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

set stage_start [clock seconds]
global_route -start_incremental
# Sizing and pin swaps only: new buffers would land far from their nets
# once the other cells are locked, and buffer removal crashed the resizer.
# The SPEF already carries sign-off's corner factors, so the margins are
# small. With 0.05 for setup and 0.10 for hold, the ECO changed 990 cells
# and 4,269 nets, and its detailed route took 4,075 s; with these it changed
# 337 cells and 816 nets and routed in 389 s.
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_gate_cloning -skip_buffering -verbose
repair_timing -hold -hold_margin 0.03 -verbose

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
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "ECO repair: [expr {[clock seconds] - $stage_start}] s"

# DETAILED ROUTE
set stage_start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 30 -verbose 1
puts "ECO detailed route: [expr {[clock seconds] - $stage_start}] s"

set rounds 0
while {[check_antennas -report_file $report_dir/eco_antennas.txt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 30 -verbose 1
    incr rounds
}
puts "Antennas: [check_antennas -report_file $report_dir/eco_antennas.txt] nets over the limit"
check_placement -verbose -report_file_name $report_dir/eco_check.txt

write_db $build_dir/6_eco.odb

# TIMING
extract_routed_parasitics $build_dir/6_eco $corners
report_timing eco
report_corner_timing $report_dir/eco_corners.txt $corners
