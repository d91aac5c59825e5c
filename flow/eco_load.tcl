source flow/lib.tcl
source flow/wires.tcl
file mkdir $report_dir
set corners $repair_corners
load_corners $build_dir/6_eco.odb $corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
read_routed_parasitics $build_dir/6_eco $corners
set block [ord::get_db_block]

# LOAD LIMITS AFTER THE DIODES
# The diode round adds a diode on every input net of a listed gate, and a
# diode counts as load. In release 1.4's build C one on the broadcast net
# of operand bit 8 put its register at 300.5 fF against 300. Each driver
# over a load or slew limit is sized up within its family, and only its
# own nets are routed again.
proc larger_in_family {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> family size]} {
        return ""
    }
    set best ""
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

proc load_violators {} {
    tee -variable log -quiet {report_check_types -max_slew -max_capacitance -violators -digits 4}
    set pins {}
    foreach line [split $log \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

global_route -start_incremental
set violators [load_violators]
set resized {}
foreach pin $violators {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set name [[sta::sta_to_db_inst $inst] getName]
        if {$name in $resized} continue
        set larger [larger_in_family [get_property $inst ref_name]]
        if {$larger eq ""} {
            error "$name ([get_property $inst ref_name]) is over a limit and has no larger size"
        }
        puts "Load limits: $name [get_property $inst ref_name] -> $larger"
        replace_cell $inst $larger
        lappend resized $name
    }
}
puts "Load limits: [llength $violators] pins over a limit, [llength $resized] drivers sized up,\
    [llength [load_violators]] pins over a limit after"

# ROUTING
if {[llength $resized]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $resized {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_eco_load_congestion.rpt
    detailed_route -output_drc $report_dir/6_eco_load_drc.rpt -droute_end_iter 30 -verbose 1

    # A rerouted net can break an antenna rule again. In build C the scan
    # input of the resized register, broadcast.operand[6], came out at a
    # ratio of 281.7 on Metal3.
    set rounds 0
    while {[check_antennas -report_file $report_dir/6_eco_load_antennas.txt] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -allow_congestion
        global_connect
        detailed_route -output_drc $report_dir/6_eco_load_drc.rpt -droute_end_iter 30 -verbose 1
        incr rounds
    }
}
puts "Antennas: [check_antennas -report_file $report_dir/6_eco_load_antennas.txt] nets over the limit"
puts "Load limits: [llength [load_violators]] pins over a limit at the end, on the wires of 6_eco"
check_placement -verbose -report_file_name $report_dir/6_eco_load_check.txt
require_wires "ECO load stage"
write_db $build_dir/6_eco_load.odb
