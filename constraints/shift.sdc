# CLOCK
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high, so every flop loads its scan input, every
# clock gate passes the clock and the synchronized reset stays inactive.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN
# The tester drives scan_in and samples scan_out at the north edge with a
# quarter of the shift period each.
set scan_budget [expr {0.25 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The solver and the time base ignore the engine while scan_en is high. The
# stream and time-base ports have no budget in shift, so each is bounded by
# the shift period alone. Their hold is cut because no scan flop loads them
# in shift, which make check-scan shows by toggling each of these inputs
# after every rising edge while every chain still flushes.
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready tbase_step tbase_hold}]
set functional_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_max_delay $period -ignore_clock_latency -from $functional_inputs
set_max_delay $period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# RESET
# rst_n is asynchronous and only clears the two synchronizer flops. Its
# release must reach both within one cycle, and it has no hold relation to clk.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
