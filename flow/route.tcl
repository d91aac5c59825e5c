source flow/lib.tcl
file mkdir $report_dir
set corners $repair_corners
load_corners $build_dir/5_cts.odb $corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics

# The clock routes on Metal4 and Metal5, the layers that the tree was
# built for.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

# GLOBAL ROUTE
# Metal1 carries the rails and the pins and takes only short hops, and
# Metal2 is kept light for pin access. The SRAM channel mouths bind the
# rest, since every net that leaves the stack crosses them on Metal3 or
# Metal5. With 0.65 on Metal2 and 0.5 on Metal3 they overflowed 206 times,
# and with the clock held to Metal4 and Metal5, 0.15 on Metal5 still left 8.
# With 0.25 on Metal3, the netlist of release 1.1 left 4 GCells one track
# over at the mouth of the top SRAM channel after 50 rounds (5 after 100),
# and every route inside the repair below then ran the full overflow
# removal, which had not ended after 25 minutes. With 0.20 the router
# converges in 14 rounds.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
set stage_start [clock seconds]
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
puts "Global route: [expr {[clock seconds] - $stage_start}] s"

estimate_parasitics -global_routing
report_corner_timing $report_dir/route_global_unrepaired_corners.txt $corners

# CHANNEL REGIONS
# The channel regions kept random logic out of the SRAM channels during
# placement. From here on only hold buffers and diodes are added, and the
# detailed placer that repair runs inside must be free to put those at the
# SRAM pins, so the regions are dropped. A diode for an SRAM pin failed to
# legalize with them in place (DPL-0036).
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# REPAIR AT GLOBAL ROUTE
# Routed wires change the slews of long nets and the hold of short paths,
# so both are repaired again on the global-route parasitics and the
# touched nets are routed again. Hold is repaired here only where it
# fails, because the ECO repairs it to its margin on the extracted wires.
# With the margin of 0.04 ns the hold buffers for 138 endpoints crowded
# the SRAM channel mouths, and the incremental router was still removing
# the overflow there after 25 minutes. A few GCells over capacity are left
# to the detailed router, and more than 20 stop the run.
# Slews and loads are repaired to the ECO's own bounds, 80% of the kit's
# slew limit and 90% of each load limit, because detailed routing adds
# coupling to long nets. Release 1.1 left a 780 um nand3_1 net at 2.14 ns and
# a flop 500 um from one of its loads at 292 of 300 fF after the ECO, both
# under the limits here.
set stage_start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 0.0 -verbose
global_connect
detailed_placement
file delete -force $report_dir/route_congestion_repaired.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repaired.rpt
set overflow 0
if {[file exists $report_dir/route_congestion_repaired.rpt]} {
    set file [open $report_dir/route_congestion_repaired.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
}
puts "Global route after repair: $overflow GCells over capacity"
if {$overflow > 20} {
    error "global route after repair left $overflow GCells over capacity"
}
puts "Repair at global route: [expr {[clock seconds] - $stage_start}] s"

estimate_parasitics -global_routing
report_timing route_global
report_corner_timing $report_dir/route_global_corners.txt $corners
write_db $build_dir/6_global_route.odb

# A run that is to be judged at global route ends here.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
    exit
}

# ANTENNAS
# A margin of 10% leaves fewer nets for the repair after detailed routing,
# each round of which reruns the router.
# The repair routes the nets it changes incrementally, and without
# -allow_congestion it spent over 20 minutes in one iteration removing
# overflow (FastRoute maze routing) that the detailed router resolves.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
check_placement -verbose -report_file_name $report_dir/route_check.txt
global_connect

# DETAILED ROUTE
# The router stops after 30 rounds. A block that still has violations
# then is not converging and needs its placement looked at.
set stage_start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 30 -verbose 1
puts "Detailed route: [expr {[clock seconds] - $stage_start}] s"
write_db $build_dir/6_detailed_route.odb

# Diodes added after detailed routing need another pass of the router.
set rounds 0
while {[check_antennas -report_file $report_dir/route_antennas.txt] && $rounds < 2} {
    repair_antennas sg13g2_antennanp -allow_congestion
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 30 -verbose 1
    incr rounds
}
puts "Antennas: [check_antennas -report_file $report_dir/route_antennas.txt] nets over the limit"

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/6_route.odb

# TIMING
extract_routed_parasitics $build_dir/6_route $corners
report_timing route
report_corner_timing $report_dir/route_corners.txt $corners
