# POWER BY CELL, CLOCK GATE AND UNIT
# Power of a database on the workload's activity, at the typical corner,
# with the cell views that sign-off's power check reads (the flow scripts'
# typical copy, revision 0.1.3) and the kit's typical SRAM view.
#
# POWER_ACTIVITY names an activity file as sign-off's power check writes it
# (one "set ::so::activity(NAME) {RATE DUTY}" line a pin or port, RATE in
# transitions a second). It is read the way that check reads it. On a
# database other than the one it was simulated on (a new tree, new repair
# buffers), the clock pins that it does not name take the activity of the
# clock net that feeds them, so that tree changes are judged on the
# workload's gating; data pins that it does not name are propagated by STA
# from their inputs. The unannotated pins are counted in the report.
#
# POWER_SPEF, if set, gives the typical parasitics; else the wires are
# estimated from placement, or from global routes where they exist.
#
# Writes, in POWER_DIR (default build/mme/reports/power):
#   summary.txt    report_power and the count of annotated pins
#   instances.tsv  instance, cell, internal, switching, leakage, total (W)
#   clock.tsv      every cell of the clock network and every clock sink:
#                  name, cell, kind, owning clock gate, depth below it,
#                  clock pin rate (transitions a second)
#   netlist.tsv    instance, cell, output nets, input nets (for attribution)
source flow/lib.tcl
foreach name {POWER_ACTIVITY} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$build_dir/6_final.odb"}]
set out [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "$report_dir/power"}]
file mkdir $out
if {![file exists $::env(POWER_ACTIVITY)]} {
    error "no activity file $::env(POWER_ACTIVITY)"
}

set_thread_count $thread_count
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF $::env(POWER_SPEF)"
} else {
    set_wire_parasitics
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routes"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}

# ACTIVITY, as sign-off's power check applies it
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
            incr annotated
        }
    }
}

# CLOCK NETWORK
# Walked from the clk port through buffers, inverters, delay cells and
# clock gates. A clock gate owns everything below it down to the next gate.
proc sta_pin {iterm} {
    # Database names carry STA's escapes already.
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc pin_activity {iterm} {
    set pin [sta_pin $iterm]
    if {$pin eq "NULL"} { return {} }
    return [get_property $pin activity]
}
set clk_rate [lindex $::so::activity(clk) 0]

# POWER_GATE_OPEN lists "GATE FRACTION" pairs (GATE a glob on the gate
# cell's name) for gates whose enable has changed since the activity was
# simulated: each such gate opens on FRACTION of the cycles, and every pin
# below it takes that rate, whatever the activity file says.
set gate_open {}
if {[info exists ::env(POWER_GATE_OPEN)]} {
    set gate_open $::env(POWER_GATE_OPEN)
    if {[llength $gate_open] % 2} {
        error "POWER_GATE_OPEN must hold pairs of gate and fraction"
    }
}
proc opened_gate {name} {
    foreach {pattern fraction} $::gate_open {
        if {[string match $pattern $name]} {
            return $fraction
        }
    }
    return ""
}
set overridden_gates 0

set rows {}
set inherited 0
set queue [list [list [[$block findBTerm clk] getNet] port 0 $::so::activity(clk) 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net owner depth net_activity forced
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_antennanp"} continue
        set activity [pin_activity $iterm]
        if {([lindex $activity 2] ne "user" || $forced) && [llength $net_activity]} {
            # Not simulated: take the feeding net's activity.
            sta::set_power_pin_activity [sta_pin $iterm] {*}$net_activity
            set activity [concat $net_activity inherited]
            incr inherited
        }
        set rate [lindex $activity 0]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            set out_activity [pin_activity $output]
            if {[lindex $out_activity 2] ne "user" || $forced} {
                set out_activity [lrange $activity 0 1]
                if {[string match *inv* $master]} {
                    lset out_activity 1 [expr {1.0 - [lindex $out_activity 1]}]
                }
                sta::set_power_pin_activity [sta_pin $output] {*}$out_activity
                incr inherited
            }
            lappend rows [list [$inst getName] $master tree $owner $depth $rate]
            lappend queue [list [$output getNet] $owner [expr {$depth + 1}] [lrange $out_activity 0 1] $forced]
        } elseif {[string match {sg13g2_*lgcp*} $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lappend rows [list [$inst getName] $master gate $owner $depth $rate]
            set output [$inst findITerm GCLK]
            set out_activity [pin_activity $output]
            set fraction [opened_gate [$inst getName]]
            set gate_forced 0
            if {$fraction ne ""} {
                set out_activity [list [expr {$fraction * $clk_rate}] [expr {$fraction / 2.0}]]
                sta::set_power_pin_activity [sta_pin $output] {*}$out_activity
                set gate_forced 1
                incr overridden_gates
            } elseif {[lindex $out_activity 2] ne "user"} {
                # A gate that the workload did not see: its output is unknown.
                set out_activity {}
            }
            lappend queue [list [$output getNet] [$inst getName] 0 [lrange $out_activity 0 1] $gate_forced]
        } elseif {[string match {sg13g2_*df*} $master] || [string match {sg13g2_*dl*} $master]} {
            lappend rows [list [$inst getName] $master flop $owner $depth $rate]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend rows [list [$inst getName] $master sram $owner $depth $rate]
        } else {
            error "clock net [$net getName] reaches [$inst getName] ($master)"
        }
    }
}
set file [open $out/clock.tsv w]
puts $file "name\tcell\tkind\towner\tdepth\trate"
foreach row $rows {
    puts $file [join $row \t]
}
close $file

# POWER
set file [open $out/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $file [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user}} { incr unannotated }
    }
}
close $file

set file [open $out/netlist.tsv w]
puts $file "instance\tcell\toutputs\tinputs"
foreach inst [$block getInsts] {
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs [$net getName]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [$net getName]
        }
    }
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] [join $outputs " "] [join $inputs " "]] \t]
}
close $file

tee -file $out/summary.txt -quiet {report_power}
set file [open $out/summary.txt a]
puts $file "database $database"
puts $file "activity $::env(POWER_ACTIVITY)"
puts $file "parasitics $parasitics"
puts $file "clock rate $clk_rate"
puts $file "annotated pins and ports $annotated"
puts $file "clock pins given their feeding net's activity $inherited"
puts $file "clock gates with their open fraction given: $overridden_gates ($gate_open)"
puts $file "pins without simulated or inherited activity $unannotated of $pins"
close $file
puts [exec cat $out/summary.txt]
