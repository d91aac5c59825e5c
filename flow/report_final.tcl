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
# Each corner is extracted here from the final database, with the factors
# of extract_routed_parasitics, because the finish renames nets that the
# ECO's SPEF files still carry under their old names.
extract_routed_parasitics $build_dir/final_$mode [list $corner]
set spef $build_dir/final_${mode}_$corner.spef
check_annotation $spef

set ::clock_tree_built 1
read_constraints $sdc

write_slacks $report_dir/final_timing_${mode}_$corner.txt \
    "mode $mode corner $corner design $database parasitics $spef constraints $sdc threads $thread_count"
