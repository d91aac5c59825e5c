# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails reach the TopMetal1 straps through via stacks at every crossing.
# Metal5 carries straps only over the SRAMs. Straps over the cells would run
# parallel to the rails, and pdngen leaves the rails beside them unconnected
# (PDN-0179).
set tm1_width 5.0
set tm1_pitch 100.8
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {$tm1_pitch / 4}] -spacing [expr {$tm1_pitch / 2 - $tm1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins across the whole macro. Metal5
# straps cross them every 10 um, which reaches both the periphery VDD! and
# the array VDDARRAY! whatever the orientation.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
