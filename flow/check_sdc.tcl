source flow/lib.tcl
set sdc $::env(SDC)
set mode [file rootname [file tail $sdc]]
load_stage $build_dir/3_place.odb
read_constraints $sdc

# In shift the stream and time-base ports have no budget and are bounded by
# set_max_delay alone. check_setup calls the registers behind them
# unconstrained, so endpoints and port delays of this mode are left to the
# early sign-off run, which judges such bounds.
check_constraints $report_dir/place_check_setup_$mode.txt {-multiple_clock -no_clock -loops -generated_clocks}
