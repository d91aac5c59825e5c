source flow/lib.tcl
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/place.png"}]
load_stage $database
set ::picture_file [file normalize $picture]
gui::show "source flow/picture_view.tcl" false
