source flow/lib.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Turn the lowest SRAM upright, so that its pins face the core edge.
set lowest [lindex [lsort -integer -index 0 [lmap sram [find_srams] {list [[$sram getBBox] yMin] $sram}]] 0 1]
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setPlacementStatus LOCKED
puts "altered: [$lowest getName] turned to R0"

# Move the egress valid pin into the north half of the west edge.
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set y [expr {[$die yMax] - 20000}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + 800}] [expr {$y + $height}]
puts "altered: m_axis_tvalid moved to the north end of the west edge"

write_db $::env(ALTERED_DB)
