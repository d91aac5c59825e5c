source flow/lib.tcl
file mkdir $report_dir
set database [expr {[info exists ::env(LANES_DB)] ? $::env(LANES_DB) : "$build_dir/3_place.odb"}]
set report [expr {[info exists ::env(LANES_REPORT)] ? $::env(LANES_REPORT) : "$report_dir/lanes.txt"}]
set_thread_count 1
read_db $database
set block [ord::get_db_block]

# CELL KINDS
# Scan and reset pins count in no fanout, because the chains join
# neighbouring flops of any unit and the resets reach every unit.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(.*df|.*dl|.*lgcp|sighold)} [$master getName]]}]
}

proc is_scan_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {SCD SCE RESET_B SET_B}}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# UNITS
# Synthesis keeps the hierarchical names of the registers only. Every
# other cell belongs to the unit whose registers, SRAM pins or ports its
# whole fanout ends on, and to no unit when that fanout ends in two.
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.lane_unit\.} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# A lane register can carry the name of a net that it drives in another
# unit (the result registers are named after the egress inputs). A
# register that is not named in a lane joins lane i when its data input
# depends on at least eight registers named in lane i and on three times
# as many of those as of registers named in other lanes.
proc data_lanes {inst} {
    set found {}
    set seen {}
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending] && [dict size $seen] < 400} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]]} continue
        dict set seen [$source getName] 1
        if {[is_endpoint $source]} {
            if {[regexp {^lane(\d+)$} [unit_of $source] -> lane]} {
                dict incr found $lane
            }
            continue
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $found
}

proc endpoint_unit {inst} {
    global register_units
    if {[dict exists $register_units [$inst getName]]} {
        return [dict get $register_units [$inst getName]]
    }
    return [unit_of $inst]
}

proc lane_of {inst} {
    global cell_units
    if {[is_endpoint $inst]} {
        set unit [endpoint_unit $inst]
    } elseif {[dict exists $cell_units [$inst getName]] && [llength [dict get $cell_units [$inst getName]]] == 1} {
        set unit [dict get $cell_units [$inst getName]]
    } else {
        return ""
    }
    return [expr {[regexp {^lane(\d+)$} $unit -> lane] ? $lane : ""}]
}

# Returns the cells of each lane by lane number.
proc find_lanes {} {
    global register_units cell_units
    set block [ord::get_db_block]
    set register_units {}
    foreach inst [$block getInsts] {
        if {![is_endpoint $inst] || [$inst findITerm D] in {NULL ""}} continue
        if {[string match lane* [unit_of $inst]]} continue
        set found [data_lanes $inst]
        set total 0
        set best ""
        dict for {lane count} $found {
            incr total $count
            if {$best eq "" || $count > [dict get $found $best]} {
                set best $lane
            }
        }
        if {$best ne "" && [dict get $found $best] >= 8 && 4 * [dict get $found $best] >= 3 * $total} {
            dict set register_units [$inst getName] lane$best
        }
    }

    set cell_units {}
    set pending {}
    foreach inst [$block getInsts] {
        if {![is_endpoint $inst]} continue
        set unit [endpoint_unit $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [is_scan_pin $iterm] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} continue
            lappend pending [$iterm getNet] $unit
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet] port
        }
    }
    while {[llength $pending]} {
        set next {}
        foreach {net unit} $pending {
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[is_endpoint $inst]} continue
            set name [$inst getName]
            if {[dict exists $cell_units $name] && $unit in [dict get $cell_units $name]} continue
            dict lappend cell_units $name $unit
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet] $unit
                }
            }
        }
        set pending $next
    }

    set lane_cells {}
    foreach inst [$block getInsts] {
        if {[set lane [lane_of $inst]] ne ""} {
            dict lappend lane_cells $lane $inst
        }
    }
    if {[dict size $lane_cells] != 6} {
        error "found [dict size $lane_cells] lanes under gen_lane, expected six"
    }
    return $lane_cells
}

# REPEATERS
# Buffers and delay cells are followed through, so that a signal counts
# with every repeater that placement, repair or the clock-tree stage put on
# it.
proc signal_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[signal_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc signal_loads {nets} {
    set loads {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_scan_pin $iterm] || [is_repeater [$iterm getInst]]} continue
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# WIRE LENGTH
proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The global router writes one line a net, name and length in um, to its
# wire-length file.
set routed [grt::have_routes]
set route_file [file normalize $report.grt]
if {$routed} {
    grt::create_wl_report_file $route_file 0
}
proc route_lengths {nets} {
    global route_file
    foreach net $nets {
        grt::report_net_wire_length $net 1 0 0 $route_file
    }
}

# LANES
# Lengths and boxes mean nothing before placement.
set lane_cells [find_lanes]
set lanes [lsort -integer [dict keys $lane_cells]]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced cells of $database are not placed"
}

# SIGNALS
# A signal is the net of a driver with every repeater net below it. The
# broadcast signals come from the registers behind the broadcast clock gate
# and reach a lane. The result signals leave a lane for a cell of no lane.
# Every other signal that enters a lane counts as another lane input (the
# flux registers to the preload, the stage enables).
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {![is_repeater $source]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

set broadcast_gate ""
foreach inst [$block getInsts] {
    if {[string match broadcast.* [$inst getName]] && [$inst findITerm GCLK] ni {NULL ""}} {
        set broadcast_gate [$inst getName]
    }
}
if {$broadcast_gate eq ""} {
    error "no clock gate in the broadcast unit"
}

set broadcast {}
set result {}
set inputs {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK" || [is_repeater $inst]} continue
    set lane [lane_of $inst]
    set nets [signal_nets $net]
    set entered 0
    set left 0
    foreach load [signal_loads $nets] {
        set load_lane [lane_of $load]
        if {$load_lane eq ""} {
            set left 1
        } elseif {$load_lane ne $lane} {
            set entered 1
        }
    }
    if {$entered && [is_endpoint $inst] && [clock_source $inst] eq $broadcast_gate} {
        dict set broadcast [$net getName] $nets
    } elseif {$lane ne "" && $left} {
        dict set result [$net getName] $nets
    } elseif {$entered} {
        dict set inputs [$net getName] $nets
    }
}

# HOLD
# The hold register is the flop that samples tbase_hold. Its cone runs
# through every gate up to the clock gates, registers and SRAM pins that it
# reaches, and each net of the cone counts on its own.
set port_nets [signal_nets [[$block findBTerm tbase_hold] getNet]]
set hold_register NULL
foreach net $port_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_endpoint [$iterm getInst]]} {
            set hold_register [$iterm getInst]
        }
    }
}
if {$hold_register eq "NULL"} {
    error "no register samples tbase_hold"
}
set hold {}
set hold_ends {}
set pending [list [[$hold_register findITerm Q] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $hold [$net getName]]} continue
    dict set hold [$net getName] [list $net]
    if {[dict size $hold] > 200} {
        error "the cone of [$hold_register getName] passes 200 nets"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_scan_pin $iterm]} continue
        set inst [$iterm getInst]
        if {[is_endpoint $inst]} {
            lappend hold_ends "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# LENGTHS
# A signal's length is the sum over its nets, from the pins at placement
# and from the guides once the block is routed globally.
set groups [list broadcast $broadcast hold $hold result $result inputs $inputs]
foreach {group signals} $groups {
    if {![dict size $signals]} {
        error "no $group signals found"
    }
    if {$routed} {
        route_lengths [concat {*}[dict values $signals]]
    }
}
set routed_length {}
if {$routed} {
    set file [open $route_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^grt: (\S+) (\S+) \d+} $line -> name length]} {
            dict set routed_length $name $length
        }
    }
    close $file
}
set lengths {}
foreach {group signals} $groups {
    dict for {name nets} $signals {
        set placed 0.0
        set global 0.0
        foreach net $nets {
            set placed [expr {$placed + [net_hpwl $net]}]
            if {$routed} {
                if {![dict exists $routed_length [$net getName]]} {
                    error "no global route length for [$net getName]"
                }
                set global [expr {$global + [dict get $routed_length [$net getName]]}]
            }
        }
        dict set lengths $group $name [list $placed $global]
    }
}

# REPORT
set file [open $report w]
puts $file "database $database"
set adopted {}
dict for {name unit} $register_units {
    regsub {\\?\[\d+\\?\].*$} $name {} stem
    dict incr adopted "$stem $unit"
}
puts $file "registers named outside the lanes that join a lane: [dict size $register_units]"
dict for {key count} $adopted {
    puts $file "  $key: $count"
}
puts $file "hold register [$hold_register getName], [llength $hold_ends] endpoints: [join [lsort -dictionary $hold_ends] {, }]"

# Each group gives the sum and the longest signal, and the signal named
# is the longest at placement.
puts $file ""
puts $file [format "%-10s %7s %5s %12s %10s %12s %10s  %s" group signals nets "HPWL (um)" "max (um)" "route (um)" "max (um)" "longest signal"]
foreach {group signals} $groups {
    set net_count 0
    set total 0.0
    set longest 0.0
    set longest_name ""
    set route_total 0.0
    set route_longest 0.0
    dict for {name nets} $signals {
        lassign [dict get $lengths $group $name] placed global
        incr net_count [llength $nets]
        set total [expr {$total + $placed}]
        set route_total [expr {$route_total + $global}]
        set route_longest [expr {max($route_longest, $global)}]
        if {$placed > $longest} {
            set longest $placed
            set longest_name $name
        }
    }
    if {$routed} {
        set route_columns [format "%12.0f %10.0f" $route_total $route_longest]
    } else {
        set route_columns [format "%12s %10s" - -]
    }
    puts $file [format "%-10s %7d %5d %12.0f %10.0f %s  %s" $group [dict size $signals] $net_count \
        $total $longest $route_columns $longest_name]
}

# Signals by name without the bit index, since synthesis names a register
# after any alias of its output net.
puts $file ""
puts $file [format "%-10s %-44s %7s %12s %12s" group "signal name" signals "HPWL (um)" "route (um)"]
foreach {group signals} $groups {
    set stems {}
    dict for {name nets} $signals {
        regsub {\\?\[\d+\\?\]$} $name {} stem
        lassign [dict get $lengths $group $name] placed global
        if {![dict exists $stems $stem]} {
            dict set stems $stem {0 0.0 0.0}
        }
        lassign [dict get $stems $stem] count total route_total
        dict set stems $stem [list [incr count] [expr {$total + $placed}] [expr {$route_total + $global}]]
    }
    foreach stem [lsort -dictionary [dict keys $stems]] {
        lassign [dict get $stems $stem] count total route_total
        set route_column [expr {$routed ? [format "%12.0f" $route_total] : [format "%12s" -]}]
        puts $file [format "%-10s %-44s %7d %12.0f %s" $group $stem $count $total $route_column]
    }
}

# LANE BOXES
# The full box of each lane and the box that holds 90% of its cells in
# each direction, since a few cells far out make the full box.
proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts $file ""
puts $file [format "%-5s %6s %10s %30s %30s" lane cells "area (um2)" "box x1 y1 x2 y2 (um)" "90% box x1 y1 x2 y2 (um)"]
foreach lane $lanes {
    set xs {}
    set ys {}
    set area 0.0
    foreach inst [dict get $lane_cells $lane] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set full [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {microns $value}]
    set core [lmap value [list [percentile $xs 0.05] [percentile $ys 0.05] \
        [percentile $xs 0.95] [percentile $ys 0.95]] {microns $value}]
    puts $file [format "%-5s %6d %10.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f" $lane \
        [llength [dict get $lane_cells $lane]] $area {*}$full {*}$core]
}
close $file
puts [exec cat $report]
