# A copy of the final database in which one SRAM clock pin sits behind eight
# more sg13g2_buf_1 (about 0.7 ns), for the clock check's negative run.
set source $::env(CLOCK_SOURCE_DB)
set target $::env(CLOCK_BAD_DB)
read_db $source
set block [ord::get_db_block]
set sram [$block findInst {table_memory.gen_memory\[0\].sram.memory}]
if {$sram eq "NULL"} {
    error "SRAM 0 not found in $source"
}
set pin [$sram findITerm A_CLK]
set net [$pin getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set location [$sram getLocation]
$pin disconnect
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master "clock_check_delay_$index"]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_check_delay_$index"]
    [$buffer findITerm X] connect $net
}
$pin connect $net
write_db $target
puts "SRAM 0 clock delayed by eight buffers in $target"
