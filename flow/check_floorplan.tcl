source flow/lib.tcl
source flow/pin_order.tcl
# The placed database holds the floorplan and the flow settings, the final
# one the chains, the wires and every cell that the tree, the repairs and
# the ECO added.
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
set stage_database [dict create placed 3_place.odb final 6_final.odb]
if {![dict exists $stage_database $stage]} {
    error "FLOORPLAN_STAGE is $stage, not placed or final"
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/[dict get $stage_database $stage]"}]
puts "check_floorplan: $stage stage, $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set passed 0
set failed 0
proc verdict {ok item {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $item"
    } else {
        incr failed
        puts "FAIL  $item: $detail"
    }
}

# UTILIZATION
# Standard cells and SRAMs over the core, after scan replacement and repair
# but before the clock tree. The frozen outline starts the block at 53%.
if {$stage eq "placed"} {
    set utilization_band {48.0 58.0}
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    lassign $utilization_band low high
    verdict [expr {$utilization >= $low && $utilization <= $high}] \
        [format "utilization %.1f%% within %.0f%% to %.0f%%" $utilization $low $high] \
        [format "%.1f%% is outside the band" $utilization]
}

# SRAM STACK
set srams [find_srams]
verdict [expr {[llength $srams] == 6}] "six SRAMs" "found [llength $srams]"
set by_height {}
foreach sram $srams {
    lappend by_height [list [[$sram getBBox] yMin] $sram]
}
set stack {}
foreach entry [lsort -integer -index 0 $by_height] {
    lappend stack [lindex $entry 1]
}
foreach {lower upper} $stack {
    set lower_name [$lower getName]
    set upper_name [$upper getName]
    verdict [expr {[$lower getOrient] eq "MX"}] "$lower_name is mirrored (MX), pins up" \
        "orientation [$lower getOrient]"
    verdict [expr {[$upper getOrient] eq "R0"}] "$upper_name is upright (R0), pins down" \
        "orientation [$upper getOrient]"
    set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    verdict [expr {$channel >= 60.0 && $channel <= 80.0}] \
        [format "channel of %.2f um between %s and %s" $channel $lower_name $upper_name] \
        "outside 60 to 80 um"
}
foreach sram $srams {
    set name [$sram getName]
    verdict [expr {[[$sram getBBox] xMax] == [$core xMax]}] "$name flush with the east core edge" \
        "its east edge is at [microns [[$sram getBBox] xMax]] um, the core's at [microns [$core xMax]] um"
}

# KEEP-OUTS
# Every SRAM keeps a halo, and no row and no standard cell enters it.
set rows [$block getRows]
set cell_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cell_count
    }
}
foreach sram $srams {
    set name [$sram getName]
    set halo [$sram getHalo]
    if {$halo eq "NULL"} {
        verdict 0 "$name keep-out" "no halo"
        continue
    }
    set box [$sram getBBox]
    set x1 [expr {[$box xMin] - [$halo xMin]}]
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set x2 [expr {[$box xMax] + [$halo xMax]}]
    set y2 [expr {[$box yMax] + [$halo yMax]}]
    verdict [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && [$halo yMax] > 0}] \
        [format "%s halo %.2f x %.2f um" $name [microns [$halo xMin]] [microns [$halo yMin]]] "empty halo"
    set intruders {}
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
            lappend intruders "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            lappend intruders [$inst getName]
        }
    }
    verdict [expr {![llength $intruders]}] "$name keep-out is empty of rows and of all $cell_count standard cells" \
        "[llength $intruders] intruders, first [lindex $intruders 0]"
}

# PINS
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {stream names half} [list ingress $ingress_pins north egress $egress_pins south] {
    set problems {}
    set previous {}
    foreach pin [expand_pins $names] {
        set shape [pin_box $pin]
        if {![llength $shape]} {
            lappend problems "$pin is not placed"
            continue
        }
        lassign $shape layer x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        if {$layer ne "Metal3"} {
            lappend problems "$pin on $layer"
        }
        if {$x1 != [$die xMin]} {
            lappend problems "$pin is not on the west edge"
        }
        if {($half eq "north" && $y <= $middle) || ($half eq "south" && $y >= $middle)} {
            lappend problems "$pin is not in the $half half"
        }
        if {$previous ne "" && $y >= $previous} {
            lappend problems "$pin is out of order"
        }
        set previous $y
    }
    verdict [expr {![llength $problems]}] "$stream pins on Metal3, west edge, $half half, in pin_order.tcl order" \
        [join [lrange $problems 0 4] "; "]
}

set north_pins [concat {clk rst_n tbase_step tbase_hold scan_en} [expand_pins {scan_in[0..7] scan_out[0..7]}]]
set problems {}
foreach pin $north_pins {
    set shape [pin_box $pin]
    if {![llength $shape]} {
        lappend problems "$pin is not placed"
        continue
    }
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni {Metal2 Metal4}} {
        lappend problems "$pin on $layer"
    }
    if {$y2 != [$die yMax]} {
        lappend problems "$pin is not on the north edge"
    }
}
verdict [expr {![llength $problems]}] "time base, reset and scan pins on the north edge, Metal2 or Metal4" \
    [join [lrange $problems 0 4] "; "]
lassign [pin_box clk] layer x1 y1 x2 y2
set offset [expr {abs(($x1 + $x2) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
verdict [expr {$offset <= 0.1}] [format "clk within 10%% of the middle of the north edge (%.1f%%)" [expr {100 * $offset}]] \
    "it is [format %.1f [expr {100 * $offset}]]% of the edge away"

# LAYERS
set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer Metal5]
verdict [expr {$signal_layers eq "Metal1-Metal5"}] "signal routing layers Metal1 to Metal5 in the flow settings" \
    "set to $signal_layers"
verdict [expr {$supply_pin_layer eq "TopMetal1"}] "supply pins on TopMetal1 in the flow settings" \
    "set to $supply_pin_layer"
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high [$bterm getName]
            }
        }
    }
}
# Each routed net's wire is decoded. A via counts by its upper layer.
set top_level [$top_signal getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
if {$stage eq "final"} {
    verdict [expr {$routed_nets > 0}] "signal nets routed ($routed_nets)" "no signal net has a wire"
    verdict [expr {![llength $high]}] "no signal pin or wire above Metal5 on $routed_nets routed nets" \
        "[llength $high], first [lindex $high 0]"
} else {
    verdict [expr {![llength $high]}] "no signal pin above Metal5 (the wires are checked on the final database)" \
        "[llength $high], first [lindex $high 0]"
}

set top_metal {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layers [list [[$box getBlockVia] getTopLayer]]
                if {[$box getTechVia] ne "NULL"} {
                    set layers [list [[$box getTechVia] getTopLayer]]
                }
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                    lappend top_metal "[$net getName] wire"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend top_metal "[$bterm getName] pin"
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
        lappend top_metal "obstruction"
    }
}
verdict [expr {![llength $top_metal]}] "nothing drawn on TopMetal2" "[llength $top_metal] shapes, first [lindex $top_metal 0]"

# SCAN CHAINS
verdict [expr {$scan_chain_count == 8}] "eight scan chains in the flow settings" "set to $scan_chain_count"

# A chain is stitched once its scan_in port reaches the scan input of a
# flop and its scan_out port is driven by a flop, through port buffers and
# the buffers and delay cells of hold repair.
proc is_repeater {master} {
    return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}
proc reaches_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return 1
        }
        if {$depth > 0 && [is_repeater [$master getName]] && [$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [reaches_scan_input [$output getNet] [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc driven_by_flop {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_sdf*} $master]} {
            return 1
        }
        if {$depth > 0 && [is_repeater $master]} {
            set input [$inst findITerm A]
            return [expr {[$input getNet] ne "NULL" && [driven_by_flop [$input getNet] [expr {$depth - 1}]]}]
        }
    }
    return 0
}
if {$stage eq "final"} {
    set chains 0
    set broken {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        if {$in_net ne "NULL" && [reaches_scan_input $in_net 8] && $out_net ne "NULL" && [driven_by_flop $out_net 8]} {
            incr chains
        } else {
            lappend broken $chain
        }
    }
    verdict [expr {$chains == 8 && $chains == $scan_chain_count}] "eight scan chains stitched from scan_in to scan_out" \
        "$chains stitched, chain [join $broken {, }] not"
} else {
    puts "NOTE  the stitched chains are checked on the final database"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
