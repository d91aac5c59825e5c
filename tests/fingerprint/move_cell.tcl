# One placed cell of the source database moved one site to the east.
source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(SOURCE_DB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    puts "Moved [$inst getName] from $x $y"
    break
}
write_db $::env(MOVED_DB)
