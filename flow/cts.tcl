source flow/lib.tcl
file mkdir $report_dir
set corners $repair_corners
load_corners $build_dir/4_scan.odb $corners
read_constraints constraints/func.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ROOT GATE
set clock_net [[$block findBTerm clk] getNet]
set root_gate NULL
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq "NULL"} {
    error "no clock gate on the clk net"
}
set root_net [[$root_gate findITerm GCLK] getNet]

# SRAM CLOCKS
# The tree builder gives macros a tree of their own, balanced against the
# registers only at its root. The SRAM clock pins are therefore taken off
# the root gate's net for the build and joined to leaves of the register
# tree afterwards.
set srams [find_srams]
foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    if {[$pin getNet] ne $root_net} {
        error "[$sram getName]/A_CLK is not on the root gate's net [$root_net getName]"
    }
    $pin disconnect
}

# SPARE FLOPS
# The spare flops for metal-only ECOs lie on a grid far apart. Left to the
# tree builder, one hung 990 um from its branch buffer and made the latest
# pins of that branch; on clock buffers of their own, in an earlier trial
# tree, three broke sign-off's clock slew limit (150 ps at the typical
# corner) and came out up to 0.23 ns earlier once routed than estimated.
# They are taken off for the build and each joins the nearest register
# leaf that has room under the fanout limit, where it arrives with that
# leaf's registers. The root gate's own leaves are too few for that (the
# nearest with room lay up to 1,400 um away), so gated leaves serve too; an
# ECO that uses a spare flop connects its clock to the leaf that it needs.
set spare_pins {}
foreach iterm [$root_net getITerms] {
    if {[string match spare_flop_* [[$iterm getInst] getName]]} {
        lappend spare_pins $iterm
    }
}
foreach iterm $spare_pins {
    $iterm disconnect
}
puts "Spare flops: [llength $spare_pins] taken off the root gate's net"

# FREE-RUNNING REGISTERS
# The hold register and the reset synchronizer are clocked ahead of the root
# gate. Left on clk, they were balanced to the gated tree by a chain of 21
# sg13g2_buf_16 delay buffers. They are taken off for the build and get a
# branch of their own below.
set free_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root_gate} continue
    if {![string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
        error "[$inst getName] on clk is neither the root gate nor a register"
    }
    lappend free_pins $iterm
    $iterm disconnect
}
puts "Free-running registers: [llength $free_pins] taken off clk"

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. Branches are buffered every 200 um, because 100 um
# took insertion at the slow corner to 2.77 ns, over its limit of 2.7 ns.
set tree_start [clock seconds]
# Leaf clusters get sg13g2_buf_8, not the builder's choice of buf_16, to
# save clock power (about 1 mW on the workload) at the same insertion delay;
# buf_4 leaves put the latest register 0.25 ns later, near the 2.7 ns limit.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -repair_clock_nets

# CLOCK FANOUT
# Below a few unit clock gates the tree builder put all sixteen leaf
# buffers on the first buffer, which breaks the fanout limit of 8. Such a
# net is split by x into groups of at most eight, each behind a copy of
# its driver at the group's centre.
set split_count 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach entry $group {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$split_count"]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clknet_split_$split_count"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr split_count
    }
    puts "Clock fanout: [$net getName] had [llength $loads] loads, split into $groups"
}
global_connect

# CLOCK BUFFERS OFF THE STACK
# The tree builder puts branch buffers at the centre of their sinks, which
# can fall in an SRAM channel. Their wires then cross an SRAM on Metal4 and
# Metal5, where the SRAM and its straps leave no room, and global routing
# overflowed. Each such buffer moves to the nearest row outside the stack.
foreach sram [find_srams] {
    set box [$sram getBBox]
    lappend stack_x1 [$box xMin]
    lappend stack_y1 [$box yMin]
    lappend stack_y2 [$box yMax]
}
set margin [database_units 12.0]
set stack_x1 [expr {[tcl::mathfunc::min {*}$stack_x1] - $margin}]
set stack_y1 [expr {[tcl::mathfunc::min {*}$stack_y1] - $margin}]
set stack_y2 [expr {[tcl::mathfunc::max {*}$stack_y2] + $margin}]
set moved_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $stack_x1 || $y < $stack_y1 || $y > $stack_y2} continue
    set moves [list \
        [list [expr {$x - $stack_x1}] [expr {$stack_x1 - [$box getDX]}] [$box yMin]] \
        [list [expr {$stack_y2 - $y}] [$box xMin] $stack_y2] \
        [list [expr {$y - $stack_y1}] [$box xMin] [expr {$stack_y1 - [$box getDY]}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - new_x new_y
    $inst setLocation $new_x $new_y
    incr moved_buffers
}
puts "Clock tree: $moved_buffers buffers moved off the SRAM stack"

# SRAM LEAVES
# Each SRAM gets a leaf buffer of its own beside its clock pin, in its
# channel, tapped from the root gate's tree. The pins lie 400 um inside the
# channels and far from every register on that tree, and a register leaf
# that drove the pins directly put them 0.3 ns late once routed. Nets below
# the other clock gates are never used, since their enables would gate the
# SRAM.
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[tree_nets $output]
        }
    }
    return $nets
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

set leaves {}
foreach net [tree_nets $root_net] {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && [net_driver $net] ne "NULL"} {
        lappend leaves $net
    }
}

set spare_leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]
        && ![string match {sg13g2_*lgcp*} [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
            lappend spare_leaves $net
            break
        }
    }
}
set file [open $report_dir/cts_spare_flops.txt w]
set spare_distances {}
foreach pin [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $spare_pins] {
    lassign [pin_centre $pin] pin_x pin_y
    set leaf NULL
    foreach net $spare_leaves {
        if {[load_count $net] >= 8} continue
        lassign [pin_centre [net_driver $net]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "NULL" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    if {$leaf eq "NULL"} {
        error "no register leaf has room for [[$pin getInst] getName]/CLK"
    }
    $pin connect $leaf
    lappend spare_distances [microns $leaf_distance]
    puts $file [format "%-20s on %-50s driver %6.1f um away" [[$pin getInst] getName] [$leaf getName] [microns $leaf_distance]]
}
puts $file [format "spare flops: %d, farthest %.1f um from its leaf driver" [llength $spare_pins] \
    [expr {[llength $spare_distances] ? [tcl::mathfunc::max {*}$spare_distances] : 0.0}]]
close $file
puts [exec tail -1 $report_dir/cts_spare_flops.txt]

set channels {}
foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend channels [list $region [lindex [$region getGroups] 0] $box]
        }
    }
}

# A buffer for an SRAM pin goes into the first row of the channel that the
# pin faces, and joins that channel's region.
proc pin_buffer {name master pin} {
    global block channels
    lassign [pin_centre $pin] pin_x pin_y
    set channel {}
    foreach entry $channels {
        set box [lindex $entry 2]
        set gap [expr {min(abs($pin_y - [$box yMin]), abs($pin_y - [$box yMax]))}]
        if {![llength $channel] || $gap < $channel_gap} {
            set channel $entry
            set channel_gap $gap
        }
    }
    lassign $channel region group box
    set row_height [database_units 3.78]
    set y [expr {$pin_y <= [$box yMin] ? [$box yMin] : [$box yMax] - $row_height}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    $region addInst $buffer
    $group addInst $buffer
    return $buffer
}

# The tap is chosen by measurement. Every net from the nearest register
# leaf up to the root gate's net that has room under the fanout limit is
# tried in turn. The SRAMs are clocked early on purpose, because their read
# path (5.46 ns clock to output at the slow corner) and the hold at their
# inputs bind, while their input setup has 2 ns to spare. How early is
# bounded by the 0.6 ns skew limit over registers and SRAMs together, less
# a guard of 0.12 ns, less the 0.08 ns by which routing widened the lead
# in release 1.0 (0.48 ns here, 0.559 ns routed): each SRAM keeps the
# earliest tap that arrives no more than 0.40 ns before the latest register.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $clock_pin] ref_name] ne $sram_cell} {
        lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set latest [lindex $arrivals end]
set sram_lead 0.40
set target [expr {$latest - $sram_lead}]

set file [open $report_dir/cts_sram_leaves.txt w]
puts $file [format "registers: median %.3f ns, latest %.3f ns, SRAM target %.3f ns, slow corner, derated" \
    $median $latest $target]
set index 0
foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    lassign [pin_centre $pin] pin_x pin_y

    set leaf NULL
    foreach net $leaves {
        lassign [pin_centre [net_driver $net]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "NULL" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    if {$leaf eq "NULL"} {
        error "the root gate's tree has no register leaf"
    }
    set candidates {}
    set net $leaf
    while {$net ne $root_net && [llength $candidates] < 8} {
        if {[load_count $net] < 8} {
            lappend candidates $net
        }
        set driver [[net_driver $net] getInst]
        if {![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $candidates]} {
        error "no net above [$leaf getName] has room under the fanout limit for [$sram getName]/A_CLK"
    }

    # The run from the tap to the channel is driven by a buffer of its own
    # beside the tap's driver. Hung on the tap directly, the wires of four
    # SRAMs on one net put its registers 64 ps late, the latest of the tree.
    set buffer [pin_buffer "sram_clock_buffer_$index" sg13g2_buf_8 $pin]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm X] connect $net
    $pin connect $net
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clock_tap_$index"]
    $tap setPlacementStatus PLACED
    set run [odb::dbNet_create $block "sram_clock_run_$index"]
    $run setSigType CLOCK
    [$tap findITerm X] connect $run
    [$buffer findITerm A] connect $run
    set input [$tap findITerm A]
    set best NULL
    set tried 0
    foreach candidate $candidates {
        $tap setLocation {*}[[[net_driver $candidate] getInst] getLocation]
        $input connect $candidate
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
        $input disconnect
        incr tried
        if {$best eq "NULL" || ($arrival >= $target && ($best_arrival < $target || $arrival < $best_arrival))
            || ($arrival < $target && $best_arrival < $target && $arrival > $best_arrival)} {
            set best $candidate
            set best_arrival $arrival
        }
        # Taps further up arrive earlier still.
        if {$arrival < $target && $best_arrival >= $target} break
    }
    $tap setLocation {*}[[[net_driver $best] getInst] getLocation]
    $input connect $best
    puts $file [format "%-50s from %-38s %.3f ns, %d of %d taps tried, leaf %6.1f um away" \
        [$sram getName] [$best getName] $best_arrival $tried [llength $candidates] [microns $leaf_distance]]
    incr index
}
close $file
puts [exec cat $report_dir/cts_sram_leaves.txt]

# FREE-RUNNING BRANCH
# The free-running registers hang on a buffer beside them, fed from clk
# through a short chain of delay cells. The chain is chosen by measurement
# to bring them closest to the median register arrival, since the hold
# register faces a port and sign-off holds such registers within 300 ps of
# the mean arrival at every corner.
set free_x 0
set free_y 0
foreach iterm $free_pins {
    lassign [pin_centre $iterm] x y
    incr free_x $x
    incr free_y $y
}
set free_x [expr {$free_x / [llength $free_pins]}]
set free_y [expr {$free_y / [llength $free_pins]}]
set free_net [odb::dbNet_create $block free_clock]
$free_net setSigType CLOCK
foreach iterm $free_pins {
    $iterm connect $free_net
}
set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] free_clock_buffer]
$free_buffer setLocation $free_x $free_y
$free_buffer setPlacementStatus PLACED
[$free_buffer findITerm X] connect $free_net
set free_sinks {}
foreach iterm $free_pins {
    lappend free_sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc free_arrival {} {
    set latest 0.0
    foreach pin $::free_sinks {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc build_delay_chain {cells} {
    global block clock_net free_buffer free_x free_y
    set net $clock_net
    set index 0
    foreach master $cells {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "free_clock_delay_$index"]
        $cell setLocation $free_x $free_y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block "free_clock_delay_${index}_net"]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
        incr index
    }
    [$free_buffer findITerm A] connect $net
}

proc remove_delay_chain {} {
    global block free_buffer
    [$free_buffer findITerm A] disconnect
    for {set index 0} {[set cell [$block findInst "free_clock_delay_$index"]] ne "NULL"} {incr index} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy [$block findNet "free_clock_delay_${index}_net"]
    }
}

# Long delay cells are added until the branch passes the median, and the
# last one is then tried with each shorter delay cell in its place.
proc try_delay_chain {chain} {
    global best_chain best_arrival median tried
    build_delay_chain $chain
    estimate_parasitics -placement
    set arrival [free_arrival]
    remove_delay_chain
    incr tried
    if {$best_arrival < 0 || abs($arrival - $median) < abs($best_arrival - $median)} {
        set best_chain $chain
        set best_arrival $arrival
    }
    return $arrival
}
set best_chain {}
set best_arrival -1
set tried 0
set long 0
while {[try_delay_chain [lrepeat $long sg13g2_dlygate4sd3_1]] < $median && $long < 8} {
    incr long
}
if {$long > 0} {
    foreach tail {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
        try_delay_chain [concat [lrepeat [expr {$long - 1}] sg13g2_dlygate4sd3_1] $tail]
    }
}
build_delay_chain $best_chain
set file [open $report_dir/cts_free_branch.txt w]
puts $file [format "free-running registers: %d, median register arrival %.3f ns, branch %.3f ns, %d chains tried" \
    [llength $free_pins] $median $best_arrival $tried]
puts $file "delay cells: [llength $best_chain] ([join $best_chain {, }])"
close $file
puts [exec cat $report_dir/cts_free_branch.txt]
puts "Clock tree: [expr {[clock seconds] - $tree_start}] s"

# GATED BRANCHES
# The skew limit of 0.6 ns holds with OCV: the late arrival of one clock pin
# less the early arrival of another, less the pessimism of the path that
# they share, which for most pairs ends at the root gate. The branches
# below the unit clock gates arrive earliest, so each gate whose earliest
# pin falls below the floor that the latest pin sets gets sg13g2_buf_2
# cells in front of its clock input, as many as keep its own latest pin
# under the latest of the tree. The floor keeps 0.1 ns of the limit for
# the repair, legalization and routing that follow: on a trial of this
# stage the earliest pin moved 0.06 ns earlier after the trim.
set skew_target 0.50
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_buf_*} $master]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
        } elseif {[string match {sg13g2_*df*} $master]} {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

# This session holds the fast corner too, so a pin's early arrival would be
# the fast one. At one corner the early and late arrivals differ only by
# the derates, so the slow early arrival is the late one times 0.95 / 1.05.
set early_ratio [expr {0.95 / 1.05}]
proc sink_extremes {sinks} {
    global early_ratio
    set earliest 1e9
    set latest 0.0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival * $early_ratio)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}
set gates {}
foreach inst [$block getInsts] {
    if {$inst ne $root_gate && [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
        lappend gates [list [$inst getName] $inst [tree_sinks [[$inst findITerm GCLK] getNet]]]
    }
}
set gates [lsort -index 0 $gates]
set all_sinks [all_registers -edge_triggered -clock_pins]
estimate_parasitics -placement
set root_pin [get_pins [$root_gate getName]/GCLK]
set root_credit [expr {[get_property $root_pin arrival_max_rise] * (1.0 - $early_ratio)}]
lassign [sink_extremes $all_sinks] tree_earliest tree_latest
set floor [expr {$tree_latest - $root_credit - $skew_target}]

proc set_gate_delay {inst count} {
    global block
    set clock_pin [$inst findITerm CLK]
    set name [$inst getName]
    set first [$block findInst "gate_delay_0_$name"]
    set net [expr {$first eq "NULL" ? [$clock_pin getNet] : [[$first findITerm A] getNet]}]
    $clock_pin disconnect
    set index 0
    while {[set cell [$block findInst "gate_delay_${index}_$name"]] ne "NULL"} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy [$block findNet "gate_delay_${index}_net_$name"]
        incr index
    }
    set location [$inst getLocation]
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "gate_delay_${index}_$name"]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block "gate_delay_${index}_net_$name"]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
    }
    $clock_pin connect $net
}

# One cell is tried on every gate below the floor at once, then each gate
# is given the count that its measured step calls for, and trimmed by one
# where its latest pin passes the tree's latest or its earliest stays low.
set delays [dict create]
set steps [dict create]
foreach gate $gates {
    lassign $gate name inst sinks
    lassign [sink_extremes $sinks] earliest latest
    dict set before $name [list $earliest $latest]
    if {$earliest < $floor} {
        set_gate_delay $inst 1
        dict set delays $name 1
    }
}
estimate_parasitics -placement
foreach gate $gates {
    lassign $gate name inst sinks
    if {![dict exists $delays $name]} continue
    lassign [dict get $before $name] earliest latest
    lassign [sink_extremes $sinks] delayed_earliest delayed_latest
    set step [expr {max($delayed_earliest - $earliest, 0.02)}]
    set count [expr {int(ceil(($floor - $earliest) / $step))}]
    set room [expr {int(floor(($tree_latest - $latest) / ($step * (1.0 + 0.1 / 0.95))))}]
    set count [expr {max(0, min($count, $room, 6))}]
    dict set delays $name $count
    set_gate_delay $inst $count
}
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach gate $gates {
        lassign $gate name inst sinks
        if {![dict exists $delays $name]} continue
        set count [dict get $delays $name]
        lassign [sink_extremes $sinks] earliest latest
        if {$latest > $tree_latest && $count > 0} {
            incr count -1
        } elseif {$earliest < $floor && $count < 6 && $latest < $tree_latest - 0.1} {
            incr count
        } else {
            continue
        }
        dict set delays $name $count
        set_gate_delay $inst $count
        incr changed
    }
    if {!$changed} break
}
estimate_parasitics -placement
lassign [sink_extremes $all_sinks] trimmed_earliest trimmed_latest
set file [open $report_dir/cts_gated_branches.txt w]
puts $file [format "tree: earliest %.3f ns early, latest %.3f ns late, root gate pessimism %.3f ns, floor %.3f ns, slow corner, derated" \
    $tree_earliest $tree_latest $root_credit $floor]
puts $file [format "after: earliest %.3f ns early, latest %.3f ns late, skew with OCV at the root gate %.3f ns" \
    $trimmed_earliest $trimmed_latest [expr {$trimmed_latest - $trimmed_earliest - $root_credit}]]
set cells 0
foreach gate $gates {
    lassign $gate name inst sinks
    if {![dict exists $delays $name]} continue
    lassign [dict get $before $name] earliest latest
    lassign [sink_extremes $sinks] new_earliest new_latest
    set count [dict get $delays $name]
    incr cells $count
    puts $file [format "%-60s %4d pins  %d cells  earliest %.3f -> %.3f  latest %.3f -> %.3f" \
        $name [llength $sinks] $count $earliest $new_earliest $latest $new_latest]
}
puts $file "gates delayed: [llength [dict keys $delays]] of [llength $gates], $cells cells"
close $file
puts [exec cat $report_dir/cts_gated_branches.txt]

# SRAM OUTPUTS
# An SRAM output may drive only 0.06 pF, and its net runs along the channel
# to the capture flops at the mouth. Each output that has loads gets a
# buffer beside its pin, in the channel, which repair_design then follows
# with repeaters where the wire needs them. Left to repair_design alone,
# the first buffer sat up to 170 um from the pin or was moved off the stack.
set buffered 0
foreach sram $srams {
    foreach pin [$sram getITerms] {
        if {![string match {A_DOUT*} [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [load_count $net] == 0} continue
        set buffer [pin_buffer "sram_output_buffer_$buffered" sg13g2_buf_4 $pin]
        set output [odb::dbNet_create $block "sram_output_$buffered"]
        foreach load [$net getITerms] {
            if {$load ne $pin} {
                $load disconnect
                $load connect $output
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        incr buffered
    }
}
puts "SRAM outputs: $buffered buffered at their pins"

# SRAM INPUTS
# The address, data, mask and enable nets run from one register each to
# all six SRAMs, and the slow corner's hold at the SRAM inputs (about
# 1 ns) is padded on them with delay cells. Without a buffer at the pins,
# routed delay cells drove the whole run and the SRAM inputs saw 2.3 ns
# slews against their 0.6 ns limit. Each SRAM therefore gets a buffer for
# every input net, beside the pins, driving at most eight of them (the
# mask nets reach 16 and 48 pins of each SRAM). Constant pins, driven by
# tie cells, and the clock pin are left alone.
proc is_tie {inst} {
    global tie_high tie_low
    return [expr {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]}]
}
set input_buffers 0
foreach sram $srams {
    set groups [dict create]
    foreach pin [$sram getITerms] {
        if {![$pin isInputSignal]} continue
        set name [[$pin getMTerm] getName]
        if {$name eq "A_CLK"} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_tie [$driver getInst]]} continue
        dict lappend groups [$net getName] $pin
    }
    foreach net_name [lsort [dict keys $groups]] {
        set pins [lsort -command {apply {{a b} {
            expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}}}} [dict get $groups $net_name]]
        set net [[ord::get_db_block] findNet $net_name]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set cluster [lrange $pins $first [expr {$first + 7}]]
            set master [expr {[llength $cluster] > 2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
            set buffer [pin_buffer "sram_input_buffer_$input_buffers" $master [lindex $cluster 0]]
            set output [odb::dbNet_create $block "sram_input_$input_buffers"]
            foreach pin $cluster {
                $pin disconnect
                $pin connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            incr input_buffers
        }
    }
}
puts "SRAM inputs: $input_buffers buffers at their pins"

# PROPAGATED CLOCKS
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_corner_timing $report_dir/cts_unrepaired_corners.txt $corners
global_connect

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
adopt_channel_cells
global_connect

# LEGALIZATION
settle_region_strays
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold at every corner with a small margin. The SRAM
# inputs need about 1 ns of padding at the slow corner. Setup reads about
# 0.6 ns worse at global route than here, and the routed ECO recovered 0.4
# of it, so setup is repaired to a margin of 0.3 ns.
set repair_start [clock seconds]
set setup_margin 0.3
# Load splitting strung up to 23 sg13g2_buf_1 rebuffers in series on the
# mechanics' speed paths (-0.29 ns here, -0.82 ns at global route). It is
# left out, and any chain of rebuffers that the other moves leave is
# removed and the repair run again without buffering, which otherwise
# strung new chains (48 rebuffers, ten in series on one speed path, 1.1 ns).
set setup_moves "unbuffer,sizeup,swap,buffer,clone"
repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves -verbose
set removed 0
for {set pass 0} {$pass < 3} {incr pass} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
    if {![llength $chained]} break
    remove_buffers {*}$chained
    incr removed [llength $chained]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,clone" -verbose
}
puts "Setup repair: $removed chained rebuffers removed, [expr {[clock seconds] - $repair_start}] s"
set repair_start [clock seconds]
repair_timing -hold -hold_margin 0.04 -verbose

# The delay cells that pad the SRAM inputs drive nets that reach up to six
# SRAMs, so their slews are repaired and hold is repaired once more.
repair_design
repair_timing -hold -hold_margin 0.04 -verbose
puts "Hold repair: [expr {[clock seconds] - $repair_start}] s"
adopt_channel_cells
global_connect

# DETAILED PLACEMENT
settle_region_strays
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.txt

# TIMING
estimate_parasitics -placement
report_timing cts
report_corner_timing $report_dir/cts_corners.txt $corners

# CHECKS
check_constraints $report_dir/cts_check_setup.txt
check_supplies $report_dir/cts_supplies.txt
report_utilization $report_dir/cts_utilization.txt

# Mirroring follows in a session of its own (flow/mirror.tcl), so the
# reports above are of the placement before it.
write_db $build_dir/5_cts_legal.odb
