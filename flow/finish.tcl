source flow/lib.tcl
file mkdir $report_dir
load_stage $build_dir/6_eco.odb
report_utilization $report_dir/finish_utilization.txt

# FILL
# Plain fill only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $report_dir/finish_check.txt
global_connect
check_supplies $report_dir/finish_supplies.txt

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# GDS
# KLayout reads the DEF with the kit's technology file and layer map in
# place. The LEF files are given by absolute path, since the technology
# file would look for them beside the DEF, and the cells are taken from the
# kit's GDS files.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2
set script $build_dir/6_stream.py
set file [open $script w]
puts $file "# Written by flow/finish.tcl for one GDS stream.
import sys
import pya

technology = pya.Technology()
technology.load('$kit_root/libs.tech/klayout/tech/sg13g2.lyt')
options = technology.load_layout_options
options.lefdef_config.map_file = '$kit_root/libs.tech/klayout/tech/' + options.lefdef_config.map_file
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = \['$tech_lef', '$cell_lef', '$sram_lef'\]
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = \['$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds', '$kit/sg13g2_sram/gds/$sram_cell.gds'\]

layout = pya.Layout()
layout.read('$build_dir/6_final.def', options)
# The SRAM's GDS holds a few empty bit-cell placeholders of the kit.
empty = \[cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith('RM_IHPSG13_1P_BITKIT_')\]
if empty or len(layout.top_cells()) != 1 or layout.top_cell().name != '$design':
    print('stream: empty cells', empty, 'top cells', \[cell.name for cell in layout.top_cells()\])
    sys.exit(1)
layout.write('$build_dir/6_final.gds')
print('stream: %d cells written to $build_dir/6_final.gds' % layout.cells())
"
close $file
exec klayout -b -r $script >@ stdout 2>@ stderr
