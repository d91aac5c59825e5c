source flow/lib.tcl
file mkdir $report_dir
load_stage $build_dir/2_floorplan.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
# At a density of 0.60 the placer spread lane logic into the rows beside the
# SRAM stack, a millimetre from its registers. 0.70 keeps each lane together.
# The default density penalty step (max_phi_coef 1.05) diverged in a capture
# region after the lanes' gating change (GPL-0307); 1.03 converges.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1 -max_phi_coef 1.03

# PORT BUFFERS
# buffer_ports skips scan_en because function mode holds it by case
# analysis, so its buffer is inserted by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set scan_enable [[ord::get_db_block] findNet scan_en]
if {[llength [$scan_enable getITerms]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_buffer
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

settle_region_strays
detailed_placement

# TIMING REPAIR
# repair_design builds its fanout trees from drive-1 buffers, which cost
# about 0.6 ns a stage here. Setup repair resizes them on legal positions.
estimate_parasitics -placement
report_timing place_unrepaired
repair_timing -setup
global_connect

# DETAILED PLACEMENT
settle_region_strays
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_check.txt

# TIMING
estimate_parasitics -placement
report_timing place

# CHECKS
check_constraints $report_dir/place_check_setup.txt
check_supplies $report_dir/place_supplies.txt
report_utilization $report_dir/place_utilization.txt

# Mirroring follows in a session of its own (flow/mirror.tcl), so the
# reports above are of the placement before it.
write_db $build_dir/3_place_legal.odb
