source flow/lib.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The flop at position 300 of chain 3 is fed from position 298, so that
# position 299 drops out of the chain as in a mis-stitch.
set chain 3
set position 300
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> line_chain line_position name] && $line_chain == $chain} {
        set names($line_position) $name
    }
}
close $file

set victim [$block findInst $names($position)]
set source [$block findInst $names([expr {$position - 2}])]
set scan_data [$victim findITerm SCD]
$scan_data disconnect
$scan_data connect [[$source findITerm Q] getNet]
puts "Broken: chain $chain position $position ([$victim getName]) now shifts from position [expr {$position - 2}]"

write_db $::env(BROKEN_DB)
