source flow/lib.tcl
file mkdir $report_dir
load_stage $build_dir/6_eco_load.odb
report_utilization $report_dir/finish_utilization.txt

# FILL
# Plain fill only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $report_dir/finish_check.txt
global_connect
check_supplies $report_dir/finish_supplies.txt

# NET NAMES
# A net named like an instance reads as that instance's pins in a SPEF
# file, and sign-off's extraction then leaves it without parasitics. Any
# such net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "Net names: $renamed nets renamed"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# GDS
stream_gds $build_dir/6_final.def $build_dir/6_final.gds $build_dir/6_stream.py
