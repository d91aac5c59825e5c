# CLOCK
set period 7.30
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Function mode holds scan_en low, so the scan muxes select functional data
# and every clock gate follows its enable. Shift is timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tbase_step tbase_hold}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INGRESS AND EGRESS STREAMS
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 2.9 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# TIME BASE
set_input_delay {*}$outside -max 4.0 [get_ports {tbase_step tbase_hold}]
set_input_delay {*}$outside -min 0.0 [get_ports {tbase_step tbase_hold}]

# SCAN
# The chains only shift with scan_en high, but scan_out still follows the
# last flop of its chain here. Both scan buses get a quarter of the period,
# as in shift, so that no port is left unconstrained.
set scan_budget [expr {0.25 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and only clears the two synchronizer flops. Its
# release must reach both within one cycle, and it has no hold relation to clk.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
