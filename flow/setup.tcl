# DESIGN
set design mme
set clock_period 7.30
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_cell.lef
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib(slow) $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib

# Clock gates come only from the RTL's own mme_clkgate instances, and the
# bus holder has no use in this block.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# PLACE AND ROUTE
# The layout repeats exactly only at one thread count, so every release is
# built at the pinned 8. THREADS in the environment gives another count for a
# trial, whose logs and reports say that it is not a release run.
set pinned_threads 8
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $pinned_threads}]
if {$thread_count == $pinned_threads} {
    set thread_label "threads $thread_count"
} else {
    set thread_label "threads $thread_count (not the pinned $pinned_threads: not a release run)"
}
puts "Run: $thread_label"
set site CoreSite
set signal_layers Metal1-Metal5
set supply_pin_layer TopMetal1

# SCAN
set scan_chain_count 8
