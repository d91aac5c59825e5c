source flow/lib.tcl
source flow/slacks.tcl
set mode $::env(FINAL_MODE)
set corner $::env(FINAL_CORNER)
if {$mode ni {func shift} || $corner ni {slow typical fast}} {
    error "FINAL_MODE must be func or shift and FINAL_CORNER slow, typical or fast"
}
set database $build_dir/6_final.odb
set sdc constraints/$mode.sdc
file mkdir $report_dir

# One corner a session, as for the views.
load_corners $database [list $corner]

# PARASITICS
# The ECO's SPEF of each corner belongs to the same routing, since the finish
# adds only fill. There is none for the typical corner, so that one is
# extracted here with the factor of extract_routed_parasitics.
if {$corner eq "typical"} {
    extract_routed_parasitics $build_dir/final_$mode [list $corner]
    set spef $build_dir/final_${mode}_$corner.spef
    check_annotation $spef
} else {
    set spef $build_dir/6_eco_$corner.spef
    read_parasitics $spef $corner
}

set ::clock_tree_built 1
read_constraints $sdc

write_slacks $report_dir/final_timing_${mode}_$corner.txt \
    "mode $mode corner $corner design $database parasitics $spef constraints $sdc"
