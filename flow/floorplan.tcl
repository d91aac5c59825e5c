source flow/lib.tcl
source flow/pin_order.tcl
file mkdir $report_dir
set_thread_count $thread_count

# NETLIST
read_layouts
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $dont_use
read_constraints constraints/func.sdc

# The mapper's buffers are sized for no wire at all. Placement rebuffers.
remove_buffers

# CORE SIZE
set block [ord::get_db_block]
set srams [find_srams]
if {[llength $srams] != 6} {
    error "expected six $sram_cell instances, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set sram_area [expr {6 * $sram_width * $sram_height}]

# The outline is fixed at RTL freeze. It gives 53% at the floorplan for the
# frozen netlist's cells after scan replacement (698,653 um2) and the six
# SRAMs, at 1.5:1. Utilization counts the SRAMs.
set utilization 0.53
set site_width 0.48
set row_height 3.78
set core_width 1886.88
set core_height 1258.74
set core_area [expr {$core_width * $core_height}]

# SRAM stack: three pairs facing a channel of 19 rows, lower SRAM mirrored so
# that its pins face up. Each channel edge sits on a row boundary so that the
# channel holds whole rows.
set channel_rows 19
set channel [expr {$channel_rows * $row_height}]
set halo_x 10.0
set halo_y $row_height
# Back-to-back SRAMs of neighbouring pairs must leave the kit's 1.8 um
# between their wells (NW.b1), which pairs packed to whole rows missed by
# 1.2 um.
set well_gap 1.8
set pair_rows [expr {int(ceil((2 * $sram_height + $channel + $well_gap) / $row_height))}]
set stack_height [expr {2 * $pair_rows * $row_height + 2 * $sram_height + $channel}]
set minimum_height [expr {$stack_height + 2 * $halo_y + 20 * $row_height}]
if {$core_height < $minimum_height} {
    set core_height [expr {$row_height * ceil($minimum_height / $row_height)}]
    puts "Core height raised to $core_height um to hold the SRAM stack"
}

set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_ux + $margin_x}]
set die_height [expr {$core_uy + $margin_y}]

set file [open $report_dir/floorplan_size.txt w]
puts $file [format "%-34s %10.1f" "standard-cell area (um2)" $cell_area]
puts $file [format "%-34s %10.1f" "SRAM area (um2)" $sram_area]
puts $file [format "%-34s %10.2f" "utilization target" $utilization]
puts $file [format "%-34s %10.1f" "core area (um2)" $core_area]
puts $file [format "%-34s %10.2f x %.2f" "core (um)" $core_width $core_height]
puts $file [format "%-34s %10.2f x %.2f" "die (um)" $die_width $die_height]
puts $file [format "%-34s %10.2f" "SRAM stack height (um)" $stack_height]
close $file
puts [exec cat $report_dir/floorplan_size.txt]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
# The kit's cells sit on a 0.48 x 0.42 grid, so every routing layer gets
# that pair of pitches in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# SRAM STACK
# The stack is centred on the core height, flush with the east core edge.
# Slots run from south to north, lower and upper SRAM of each pair in turn.
set stack_order {0 1 2 3 4 5}
set sram_x [expr {$core_ux - $sram_width}]
set stack_bottom [expr {($core_ly + $core_uy - $stack_height) / 2}]
set channel_bottom [expr {$core_ly + $row_height * ceil(($stack_bottom + $sram_height - $core_ly) / $row_height)}]
set stack [lmap slot $stack_order {lindex $srams $slot}]
set file [open $report_dir/floorplan_srams.txt w]
foreach pair {0 1 2} {
    set lower [lindex $stack [expr {2 * $pair}]]
    set upper [lindex $stack [expr {2 * $pair + 1}]]
    set lower_y [expr {$channel_bottom - $sram_height}]
    set upper_y [expr {$channel_bottom + $channel}]
    place_macro -macro_name [$lower getName] -location [list $sram_x $lower_y] -orientation MX -exact
    place_macro -macro_name [$upper getName] -location [list $sram_x $upper_y] -orientation R0 -exact
    puts $file [format "pair %d  channel %.2f to %.2f um" $pair $channel_bottom [expr {$channel_bottom + $channel}]]
    puts $file [format "  lower MX  %-40s at %.3f %.3f" [$lower getName] $sram_x $lower_y]
    puts $file [format "  upper R0  %-40s at %.3f %.3f" [$upper getName] $sram_x $upper_y]
    set channel_bottom [expr {$channel_bottom + $pair_rows * $row_height}]
}
close $file
puts [exec cat $report_dir/floorplan_srams.txt]

# KEEP-OUTS
# A row-high halo along the pin edge leaves the first track row free for pin
# escape, and the west halo keeps cells off the corners of the channel mouths.
foreach sram $srams {
    odb::dbBox_create $sram [database_units $halo_x] [database_units $halo_y] \
        [database_units $halo_x] [database_units $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
check_macros

# WEST PINS
proc place_column {pins top pitch} {
    set y $top
    foreach pin $pins {
        place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}
set track_y 0.42
set west_pitch [expr {10 * $track_y}]
set ingress [expand_pins $ingress_pins]
set egress [expand_pins $egress_pins]
foreach {pins centre} [list $ingress [expr {0.75 * $die_height}] $egress [expr {0.25 * $die_height}]] {
    set span [expr {([llength $pins] - 1) * $west_pitch}]
    set top [expr {$track_y * round(($centre + $span / 2) / $track_y)}]
    place_column $pins $top $west_pitch
}

# NORTH PINS
# clk sits at the middle of the edge with the hold and strobe beside it, so
# that their port registers are near the root of the tree. The scan pins are
# spread over the logic west of the SRAM stack.
proc place_north {pin x} {
    global die_height
    place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -pin_size {0.2 0.8} -force_to_die_boundary
}
set north_pitch [expr {10 * $site_width}]
set clock_x [expr {$site_width * round($die_width / 2 / $site_width)}]
set x $clock_x
foreach pin {clk tbase_hold tbase_step scan_en rst_n} {
    place_north $pin $x
    set x [expr {$x - $north_pitch}]
}
set scan_start [expr {$core_lx + 60.0}]
set scan_step [expr {($x - 60.0 - $scan_start) / 15}]
for {set chain 0} {$chain < 8} {incr chain} {
    foreach {pin offset} [list "scan_in\[$chain\]" 0 "scan_out\[$chain\]" 1] {
        set x [expr {$scan_start + (2 * $chain + $offset) * $scan_step}]
        place_north $pin [expr {$site_width * round($x / $site_width)}]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no place"
    }
}

# SCAN
# Flops become scan flops before the grid is built, because scan_replace
# crashes on this kit once power straps exist. Chains are stitched after
# placement.
scan_replace

# TIES
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [get_lib_cells $cell] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# CHANNEL AND CAPTURE REGIONS
# Each channel holds only the cells on its own SRAMs' pins (tie cells, the
# enable gates), so that random logic does not crowd the pins. The capture
# flops of a pair are held in a region at the mouth of its channel, just
# west of the stack. Left free, the placer pulled the flops of one SRAM into
# another pair's channel, and their DOUT nets crossed SRAMs that block
# Metal2 to Metal4. Inside the channel, the two banks would double the nets
# that leave it, and the mouth has only about 340 horizontal tracks on
# Metal3 and Metal5.
proc sram_neighbours {srams others} {
    set found {}
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 20} continue
            set kind [expr {[string match {A_DOUT*} [[$iterm getMTerm] getName]] ? "capture" : "channel"}]
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![[$inst getMaster] isBlock]} {
                    dict set found $kind [$inst getName] $inst
                }
            }
        }
    }
    foreach sram $others {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                foreach kind {capture channel} {
                    dict unset found $kind [[$other getInst] getName]
                }
            }
        }
    }
    foreach kind {capture channel} {
        if {![dict exists $found $kind]} {
            dict set found $kind {}
        }
    }
    return $found
}

proc make_region {name x1 y1 x2 y2 members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $region addInst $inst
        $group addInst $inst
    }
}

set mouth_width 100.0
set mouth_height 300.0
set file [open $report_dir/floorplan_srams.txt a]
foreach pair {0 1 2} {
    set pair_srams [lrange $stack [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set other_srams {}
    foreach sram $stack {
        if {$sram ni $pair_srams} {
            lappend other_srams $sram
        }
    }
    set found [sram_neighbours $pair_srams $other_srams]
    set capture [dict values [dict get $found capture]]
    set channel_cells {}
    foreach {name inst} [dict get $found channel] {
        if {![dict exists [dict get $found capture] $name]} {
            lappend channel_cells $inst
        }
    }

    set lower [[lindex $pair_srams 0] getBBox]
    set upper [[lindex $pair_srams 1] getBBox]
    set y1 [expr {[$lower yMax] + [database_units $halo_y]}]
    set y2 [expr {[$upper yMin] - [database_units $halo_y]}]
    make_region channel_$pair [$lower xMin] $y1 [$lower xMax] $y2 $channel_cells

    set centre [expr {([$lower yMax] + [$upper yMin]) / 2}]
    set x2 [expr {[$lower xMin] - [database_units $halo_x]}]
    set x1 [expr {$x2 - [database_units $mouth_width]}]
    set y1 [expr {$centre - [database_units [expr {$mouth_height / 2}]]}]
    set y2 [expr {$centre + [database_units [expr {$mouth_height / 2}]]}]
    make_region capture_$pair $x1 $y1 $x2 $y2 $capture

    puts $file [format "pair %d  channel_%d holds %d cells, capture_%d at x %.2f to %.2f, y %.2f to %.2f um holds %d" \
        $pair $pair [llength $channel_cells] $pair [microns $x1] [microns $x2] [microns $y1] [microns $y2] [llength $capture]]
}
close $file

source flow/pdn.tcl

# CHECKS
check_constraints $report_dir/floorplan_check_setup.txt
check_supplies $report_dir/floorplan_supplies.txt floorplan
report_utilization $report_dir/floorplan_utilization.txt

# A netlist that moves the starting utilization by more than two points
# from 53% needs the outline derived again.
set starting [expr {[lindex [regexp -inline -line {^utilization \(%\)\s+(\S+)} \
    [exec cat $report_dir/floorplan_utilization.txt]] 1] / 100.0}]
if {abs($starting - $utilization) > 0.02} {
    error [format "starting utilization %.1f%% is more than two points from %.0f%%" \
        [expr {100 * $starting}] [expr {100 * $utilization}]]
}

write_db $build_dir/2_floorplan.odb
