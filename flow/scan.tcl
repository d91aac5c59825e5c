source flow/lib.tcl
file mkdir $report_dir
load_stage $build_dir/3_place.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# SCAN FLOPS
# The flops became scan flops at the floorplan. Chains are stitched here
# by an odb script rather than execute_dft_plan, which can end a chain on
# the reset synchronizer's first stage and whose scan_opt leaves the order
# as it is. The script orders each chain by location from its own pins.
set flops {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    if {$scan_data eq "NULL" || $scan_enable eq "NULL"} continue
    if {[$scan_data getNet] ne "NULL" || [$scan_enable getNet] ne "NULL"} {
        error "[$inst getName] is already on a chain"
    }
    lappend flops $inst
}

if {[llength $flops] < $scan_chain_count} {
    error "found [llength $flops] scan flops"
}

# SCAN ENABLE
# The flops share the buffered scan_en net that already feeds every clock
# gate's SCE, and repair_design builds its tree below.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
    set port_buffer [[lindex $enable_loads 0] getInst]
    if {[string match {sg13g2_buf_*} [[$port_buffer getMaster] getName]]} {
        set enable_net [[$port_buffer findITerm X] getNet]
    }
}
foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
}

# CHAIN ORDER
# The flops are split by x into eight strips of equal count, chain 0 in the
# west, like the pins. Each chain runs south through the west half of its
# strip and back north through the east half, in bands of four rows that
# alternate in direction, so that it starts and ends near its pins.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_half {entries band southward} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$southward ? -int(floor($y / $band)) : int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set entries {}
foreach inst $flops {
    lappend entries [list $inst {*}[centre $inst]]
}
set entries [lsort -integer -index 1 $entries]
set band [database_units [expr {4 * 3.78}]]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {[llength $entries] / $scan_chain_count + ($chain < [llength $entries] % $scan_chain_count)}]
    set strip [lrange $entries $first [expr {$first + $length - 1}]]
    incr first $length
    set middle [expr {$length / 2}]
    set west [order_half [lrange $strip 0 [expr {$middle - 1}]] $band 1]
    set east [order_half [lrange $strip $middle end] $band 0]
    lappend chains [concat $west $east]
}

# A scan-out path from the reset synchronizer would be a second reader of
# its unsynchronized first stage, so neither synchronizer flop may end a
# chain. They are the flops cleared by rst_n through buffers alone.
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            lappend loads {*}[buffered_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set synchronizer {}
foreach iterm [buffered_loads [[$block findBTerm rst_n] getNet]] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend synchronizer [$iterm getInst]
    }
}
if {[llength $synchronizer] != 2} {
    error "rst_n clears [llength $synchronizer] flops, expected the two synchronizer stages"
}
set chains [lmap order $chains {
    set last [llength $order]
    while {[lindex $order [incr last -1]] in $synchronizer} {}
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}]
puts "Scan: synchronizer flops [lmap inst $synchronizer {$inst getName}] end no chain"

# STITCHING
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set row_height [database_units 3.78]
set core_top [[$block getCoreArea] yMax]

proc port_buffer {name x} {
    global block buffer_master row_height core_top
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x [expr {$core_top - 2 * $row_height}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {inst} {
    global block
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    return [$output getNet]
}

set file [open $build_dir/4_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_box [$in_port getBBox]
    set in_buffer [port_buffer "scan_in_buffer_$chain" [$in_box xMin]]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm X] connect $net

    set position 0
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        puts $file "$chain $position [$inst getName]"
        incr position
    }

    # scan_out was tied low until now.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne [lindex $tie_low 0]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set out_box [$out_port getBBox]
    set out_buffer [port_buffer "scan_out_buffer_$chain" [$out_box xMin]]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm X] connect $out_net
}
close $file
global_connect

# ELECTRICAL REPAIR
# repair_design skips a net that case analysis holds constant, so the case
# on scan_en is lifted while the enable tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# SPARE CELLS
# Spare groups for metal-only ECOs sit on a grid over the standard-cell
# area. They are added after the chains are stitched, so no spare flop is
# on a chain, and after repair, which would otherwise buffer their tie
# nets. The column pitch divides the rows west of the SRAM stack into five
# columns and continues east over the rows above and below the stack.
# Points within 12 um of the stack are skipped. The cells are named
# spare_<kind>_<column>_<row> (kinds and cells in flow/lib.tcl), and the
# ties on their inputs spare_tie_<column>_<row>_<n>.
set spare_ties_per_net 6 ;# under the kit's fanout limit of 8
set spare_rows 7
set spare_west_columns 5
set spare_group_width [database_units 24.0]

set core [$block getCoreArea]
foreach sram [find_srams] {
    set box [$sram getBBox]
    lappend stack_x1 [$box xMin]
    lappend stack_y1 [$box yMin]
    lappend stack_y2 [$box yMax]
}
set stack_west [tcl::mathfunc::min {*}$stack_x1]
set stack_margin [database_units 12.0]
set stack_x1 [expr {$stack_west - $stack_margin}]
set stack_y1 [expr {[tcl::mathfunc::min {*}$stack_y1] - $stack_margin}]
set stack_y2 [expr {[tcl::mathfunc::max {*}$stack_y2] + $stack_margin}]
set pitch_x [expr {($stack_west - [database_units 10.0] - [$core xMin]) / double($spare_west_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]
set spare_columns [expr {int(floor(([$core dx] - $spare_group_width / 2) / $pitch_x - 0.5)) + 1}]

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set base_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set base_area [expr {$base_area + [cell_area $inst]}]
    }
}

# Spare flops take the clock from the root gate's net, so that the tree
# builder gives them leaves like any register.
set root_gate NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq "NULL"} {
    error "no clock gate on the clk net"
}
set spare_clock [[$root_gate findITerm GCLK] getNet]

proc spare_row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

proc spare_tie {column row index cell} {
    global block
    lassign $cell master_name port
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "spare_tie_${column}_${row}_$index"]
    set net [odb::dbNet_create $block "spare_tie_net_${column}_${row}_$index"]
    [$tie findITerm $port] connect $net
    return [list $tie $net]
}

set spare_groups 0
set spare_cells 0
set spare_area 0.0
set tie_area 0.0
for {set row 0} {$row < $spare_rows} {incr row} {
    set centre_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    for {set column 0} {$column < $spare_columns} {incr column} {
        set centre_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        if {$centre_x >= $stack_x1 && $centre_y >= $stack_y1 && $centre_y <= $stack_y2} continue

        # Cells first, then their input ties, laid out in rows of at most
        # 24 um around the grid point for the legalizer to settle.
        set members {}
        foreach {kind master_name} $spare_kinds {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "spare_${kind}_${column}_$row"]
            lappend members $inst
            set spare_area [expr {$spare_area + [cell_area $inst]}]
            incr spare_cells
        }
        set low_pins {}
        set high_pins {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $spare_clock
                } elseif {$pin eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
        }
        set ties {}
        set index 0
        for {set first 0} {$first < [llength $low_pins]} {incr first $spare_ties_per_net} {
            lassign [spare_tie $column $row $index $tie_low] tie net
            foreach iterm [lrange $low_pins $first [expr {$first + $spare_ties_per_net - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend ties $tie
            incr index
        }
        lassign [spare_tie $column $row $index $tie_high] tie net
        foreach iterm $high_pins {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
        foreach tie $ties {
            set tie_area [expr {$tie_area + [cell_area $tie]}]
        }

        set x [expr {$centre_x - $spare_group_width / 2}]
        set y [expr {$centre_y - $row_height}]
        foreach inst [concat $members $ties] {
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $centre_x + $spare_group_width / 2} {
                set x [expr {$centre_x - $spare_group_width / 2}]
                set y [expr {$y + $row_height}]
            }
            set site_row [spare_row_at $y]
            if {$site_row eq "NULL"} {
                error "no row at spare group ${column}_$row"
            }
            $inst setOrient [$site_row getOrient]
            $inst setLocation $x [[$site_row getBBox] yMin]
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width}]
        }
        incr spare_groups
    }
}

# global_connect leaves dont_touch cells alone, so it runs first. A
# dont_touch flop stops the tree builder (ODB-0370), so the flops stay free.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [format "Spares: %d groups on a %d x %d grid of %.2f x %.2f um, %d cells of %.1f um2 and %.1f um2 of input ties,\
 %.2f%% of %.1f um2 of standard cells" $spare_groups $spare_columns $spare_rows [microns $pitch_x] [microns $pitch_y] \
    $spare_cells $spare_area $tie_area [expr {100.0 * ($spare_area + $tie_area) / $base_area}] $base_area]

# DETAILED PLACEMENT
settle_region_strays
detailed_placement
check_placement -verbose -report_file_name $report_dir/scan_check.txt

# CHAIN REPORT
set file [open $report_dir/scan_chains.txt w]
puts $file [format "%5s %6s %10s  %-50s %s" chain flops "span (um)" "first flop" "last flop"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set span 0
    lassign [centre [lindex $order 0]] last_x last_y
    foreach inst [lrange $order 1 end] {
        lassign [centre $inst] x y
        set span [expr {$span + abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }
    puts $file [format "%5d %6d %10.0f  %-50s %s" $chain [llength $order] [microns $span] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $file
puts [exec cat $report_dir/scan_chains.txt]

# Every clock gate's SCE must still reach scan_en through buffers alone.
proc traces_to_port {iterm port} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {![traces_to_port [$inst findITerm SCE] scan_en]} {
        error "clock gate [$inst getName] has lost its SCE connection to scan_en"
    }
    incr gates
}
puts "Scan: $gates clock gates with SCE on scan_en"

# TIMING
estimate_parasitics -placement
report_timing scan

# CHECKS
check_constraints $report_dir/scan_check_setup.txt
check_supplies $report_dir/scan_supplies.txt
report_utilization $report_dir/scan_utilization.txt

write_db $build_dir/4_scan.odb
write_verilog $build_dir/4_scan.v
