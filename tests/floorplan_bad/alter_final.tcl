# A copy of the final database with three faults for the final floorplan
# check's negative run: chain 3 cut at its scan_in port, a signal wire on
# TopMetal1, and a standard cell moved into the lowest SRAM's keep-out.
source flow/lib.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# CHAIN
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
    puts "altered: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off scan_in\[3\]"
    $iterm disconnect
}

# WIRE
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set die [$block getDieArea]
set high_net [odb::dbNet_create $block altered_topmetal1]
set wire [odb::dbWire_create $high_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder end
puts "altered: net altered_topmetal1 with a 10 um wire on TopMetal1"

# KEEP-OUT
set lowest [lindex [lsort -integer -index 0 [lmap sram [find_srams] {list [[$sram getBBox] yMin] $sram}]] 0 1]
set box [$lowest getBBox]
set halo [$lowest getHalo]
set nearest {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set distance [expr {abs([[$inst getBBox] xMax] - [$box xMin]) + abs([[$inst getBBox] yMin] - [$box yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
    }
}
set cell [lindex $nearest 1]
$cell setPlacementStatus PLACED
$cell setLocation [expr {[$box xMin] - [$halo xMin] / 2 - [[$cell getMaster] getWidth]}] [expr {[$box yMin] + 10000}]
puts "altered: [$cell getName] moved into the keep-out of [$lowest getName]"

write_db $::env(ALTERED_DB)
