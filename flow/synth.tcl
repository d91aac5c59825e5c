yosys -import
source flow/setup.tcl
file mkdir $build_dir $report_dir

# READ
read_liberty -lib $cell_lib(slow)
read_liberty -lib $sram_lib(slow)
foreach file $::env(RTL_FILES) {
    read_verilog -sv $file
}
hierarchy -check -top $design

# GENERIC
# Kogge-Stone carry lookahead replaces the ripple $lcu, and Booth encoding
# the array multipliers, because the lane and scalar multipliers must meet
# 7.3 ns in two stages.
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt -purge

# FLOPS
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
yosys rename -wire -suffix _reg t:sg13g2_*df*

# LOGIC
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 10.0"
close $constraints
abc -liberty $cell_lib(slow) -constr $build_dir/abc.constr \
    -D [expr {round($clock_period * 1000)}] {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $report_dir/synth_check.txt check -assert
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow)

proc count {pattern} {
    set text [tee -q -s result.string select -count {*}$pattern]
    regexp {(\d+) objects} $text -> number
    return $number
}
set all [count t:*]
set buffers [count {t:sg13g2_buf_* t:sg13g2_dlygate*}]
set ties [count t:sg13g2_tie*]
set macros [count t:RM_IHPSG13_*]
set flops [count {t:sg13g2_df* t:sg13g2_sdf*}]
set gates [count t:sg13g2_slgcp_1]
set stat [tee -q -s result.string stat -liberty $cell_lib(slow)]
regexp {Chip area for (?:top )?module '\\?mme':\s*([0-9.]+)} $stat -> area
set summary [open $report_dir/synth_cells.txt w]
puts $summary "# threads 1, Yosys and ABC at any thread count"
puts $summary [format "%-28s %10d" "all cells" $all]
puts $summary [format "%-28s %10d" "logic cells" [expr {$all - $buffers - $ties - $macros}]]
puts $summary [format "%-28s %10d" "buffers" $buffers]
puts $summary [format "%-28s %10d" "tie cells" $ties]
puts $summary [format "%-28s %10d" "flip-flops" $flops]
puts $summary [format "%-28s %10d" "clock gates" $gates]
puts $summary [format "%-28s %10d" "SRAM macros" $macros]
puts $summary [format "%-28s %10.1f" "standard-cell area (um2)" $area]
close $summary

# WRITE
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
