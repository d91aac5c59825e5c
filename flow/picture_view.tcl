# VIEW
# Cells only, without nets or the supply grid, with one colour per unit.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set group 0
foreach pattern {gen_lane* solver.* mechanics.* broadcast.* table_memory.* ingress.* egress.* params.* sequencer.*} {
    select -type Inst -name $pattern -highlight $group
    incr group
}

save_image -resolution 3.0 $::picture_file
