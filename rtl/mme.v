// Top of the machine-model engine: ports, hold and strobe registers, root clock gate and the units.
module mme #(
    // The broadcast, coefficient and solver wiring is written for six lanes.
    parameter NLANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    input  wire        tbase_step,
    input  wire        tbase_hold,
    input  wire        scan_en,
    // The scan chains that use scan_in are stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // RESET SYNCHRONIZER AND HOLD REGISTER ON THE FREE CLOCK
    wire reset_n_sync;

    mme_rst_sync reset_synchronizer (
        .clock(clk),
        .reset_n(rst_n),
        .scan_enable(scan_en),
        .reset_n_sync(reset_n_sync)
    );

    reg hold_q;

    always @(posedge clk or negedge reset_n_sync) begin
        if (!reset_n_sync) begin
            hold_q <= 1'b0;
        end else begin
            hold_q <= tbase_hold;
        end
    end

    // ROOT CLOCK GATE: A HOLD SAMPLED AT ONE EDGE FREEZES THE NEXT
    wire clock;

    mme_clkgate root_gate (
        .clock_in(clk),
        .enable(~hold_q),
        .test_enable(scan_en),
        .clock_out(clock)
    );

    // STEP STROBE REGISTER ON THE HELD CLOCK
    reg step_q;

    always @(posedge clock or negedge reset_n_sync) begin
        if (!reset_n_sync) begin
            step_q <= 1'b0;
        end else begin
            step_q <= tbase_step;
        end
    end

    // INTERCONNECT
    wire [1:0]   busy;
    wire [1:0]   nine_phase;
    wire         older;
    wire [1:0]   accept_ok_six;
    wire [1:0]   accept_ok_nine;
    wire [1:0]   open_voltage;
    wire [1:0]   accept_start;
    wire         accept_nine;
    wire [1:0]   accept_abort;
    wire [1:0]   voltages_done;
    wire [1:0]   inverse_grant;
    wire [1:0]   buffer_full;
    wire [1:0]   predictor_finish;
    wire [1:0]   mechanics_finish;
    wire [1:0]   speed_taken;
    wire [1:0]   current_start;
    wire         slot_valid;
    wire         slot_machine;
    wire         slot_pass;
    wire [3:0]   slot_index;
    wire         slot_nine;
    wire         slot_grant;
    wire         slot_grant_machine;
    wire [1:0]   slot_grant_kind;
    wire         slot_pass_end;
    wire         valid_broadcast;
    wire         valid_local;
    wire         valid_accumulate;
    wire         valid_sum;
    wire         valid_result;
    wire         machine_local;
    wire         high_local;
    wire [1:0]   kind_sum;
    wire [1:0]   kind_result;
    wire         machine_result;
    wire         high_result;
    wire [323:0] voltage_flat;
    wire [575:0] flux_flat;
    wire [323:0] current_flat;
    wire [431:0] inductance_flat;
    wire [255:0] shape_flat;
    wire [35:0]  resistance_flat;
    wire [35:0]  zero_inductance_flat;
    wire [35:0]  inverse_inertia_flat;
    wire [35:0]  load_flat;
    wire [9:0]   count_flat;
    wire [63:0]  speed_flat;
    wire [13:0]  row_flat;
    wire [1:0]   stage_write;
    wire [71:0]  stage_value;
    wire [1:0]   latch;
    wire         write_request;
    wire [2:0]   write_select;
    wire         write_machine;
    wire [6:0]   write_row;
    wire [53:0]  write_payload;
    wire         write_half;
    wire         read_request;
    wire         read_machine;
    wire [17:0]  operand;
    wire [18*NLANES-1:0] coefficient_flat;
    wire [NLANES-1:0]    lane_start;
    wire                 lane_preload;
    wire [NLANES-1:0]    lane_write_flag;
    wire [32*NLANES-1:0] preload_flat;
    wire [NLANES-1:0]    result_write;
    wire [32*NLANES-1:0] result_flat;
    wire [18*NLANES-1:0] result_phase_flat;

    // INGRESS
    mme_ingress ingress (
        .clock(clock),
        .reset_n(reset_n_sync),
        .scan_enable(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .busy(busy),
        .accept_ok_six(accept_ok_six),
        .accept_ok_nine(accept_ok_nine),
        .open_voltage(open_voltage),
        .voltage_flat(voltage_flat),
        .accept_start(accept_start),
        .accept_nine(accept_nine),
        .accept_abort(accept_abort),
        .voltages_done(voltages_done),
        .stage_write(stage_write),
        .stage_value(stage_value),
        .latch(latch),
        .write_request(write_request),
        .write_select(write_select),
        .write_machine(write_machine),
        .write_row(write_row),
        .write_payload(write_payload),
        .write_half(write_half),
        .read_request(read_request),
        .read_machine(read_machine)
    );

    // PARAMETER SETS AND STEP COUNT
    mme_params params (
        .clock(clock),
        .reset_n(reset_n_sync),
        .scan_enable(scan_en),
        .step(step_q),
        .stage_write(stage_write),
        .stage_value(stage_value),
        .latch(latch),
        .resistance_flat(resistance_flat),
        .zero_inductance_flat(zero_inductance_flat),
        .inverse_inertia_flat(inverse_inertia_flat),
        .load_flat(load_flat),
        .count_flat(count_flat)
    );

    // TABLES AND CAPTURE BANKS
    mme_table table_memory (
        .clock(clock),
        .reset_n(reset_n_sync),
        .hold(hold_q),
        .scan_enable(scan_en),
        .write_request(write_request),
        .write_select(write_select),
        .write_machine(write_machine),
        .write_row(write_row),
        .write_payload(write_payload),
        .write_half(write_half),
        .read_request(read_request),
        .read_machine(read_machine),
        .row_flat(row_flat),
        .inductance_flat(inductance_flat),
        .shape_flat(shape_flat)
    );

    // STEP SEQUENCER
    mme_seq sequencer (
        .clock(clock),
        .reset_n(reset_n_sync),
        .accept_start(accept_start),
        .accept_nine(accept_nine),
        .accept_abort(accept_abort),
        .voltages_done(voltages_done),
        .buffer_full(buffer_full),
        .predictor_finish(predictor_finish),
        .mechanics_finish(mechanics_finish),
        .open_voltage(open_voltage),
        .busy(busy),
        .nine_phase(nine_phase),
        .older(older),
        .accept_ok_six(accept_ok_six),
        .accept_ok_nine(accept_ok_nine),
        .inverse_grant(inverse_grant),
        .slot_valid(slot_valid),
        .slot_machine(slot_machine),
        .slot_pass(slot_pass),
        .slot_index(slot_index),
        .slot_nine(slot_nine),
        .slot_grant(slot_grant),
        .slot_grant_machine(slot_grant_machine),
        .slot_grant_kind(slot_grant_kind),
        .slot_pass_end(slot_pass_end),
        .valid_broadcast(valid_broadcast),
        .valid_local(valid_local),
        .valid_accumulate(valid_accumulate),
        .valid_sum(valid_sum),
        .valid_result(valid_result),
        .machine_local(machine_local),
        .high_local(high_local),
        .kind_sum(kind_sum),
        .kind_result(kind_result),
        .machine_result(machine_result),
        .high_result(high_result)
    );

    // BROADCAST REGISTER
    mme_bcast broadcast (
        .clock(clock),
        .scan_enable(scan_en),
        .slot_valid(slot_valid),
        .slot_machine(slot_machine),
        .slot_pass(slot_pass),
        .slot_index(slot_index),
        .slot_nine(slot_nine),
        .slot_grant(slot_grant),
        .slot_grant_machine(slot_grant_machine),
        .slot_grant_kind(slot_grant_kind),
        .slot_pass_end(slot_pass_end),
        .voltage_flat(voltage_flat),
        .flux_flat(flux_flat),
        .current_flat(current_flat),
        .inductance_flat(inductance_flat),
        .zero_inductance_flat(zero_inductance_flat),
        .operand(operand),
        .coefficient_flat(coefficient_flat),
        .start(lane_start),
        .preload(lane_preload),
        .write(lane_write_flag)
    );

    // LANE ARRAY
    genvar lane;
    generate
        for (lane = 0; lane < NLANES; lane = lane + 1) begin : gen_lane
            mme_lane lane_unit (
                .clock(clock),
                .scan_enable(scan_en),
                .enable_local(valid_broadcast),
                .enable_accumulate(valid_local),
                .enable_sum(valid_accumulate),
                .enable_result(valid_sum),
                .kind_sum(kind_sum),
                .operand(operand),
                .coefficient(coefficient_flat[18*lane +: 18]),
                .start(lane_start[lane]),
                .write(lane_write_flag[lane]),
                .preload_start(lane_preload),
                .preload(preload_flat[32*lane +: 32]),
                .result_write(result_write[lane]),
                .result(result_flat[32*lane +: 32])
            );

            assign result_phase_flat[18*lane +: 18] = result_flat[32*lane +: 18];
        end
    endgenerate

    // FLUX AND CURRENT REGISTERS, PREDICTOR UNIT
    mme_solver solver (
        .clock(clock),
        .reset_n(reset_n_sync),
        .scan_enable(scan_en),
        .lane_result_flat(result_flat),
        .lane_write(result_write),
        .machine_local(machine_local),
        .high_local(high_local),
        .valid_result(valid_result),
        .kind_result(kind_result),
        .machine_result(machine_result),
        .high_result(high_result),
        .nine_phase(nine_phase),
        .older(older),
        .resistance_flat(resistance_flat),
        .speed_flat(speed_flat),
        .shape_flat(shape_flat),
        .flux_flat(flux_flat),
        .current_flat(current_flat),
        .preload_flat(preload_flat),
        .predictor_finish(predictor_finish),
        .speed_taken(speed_taken),
        .current_start(current_start)
    );

    // MECHANICS
    mme_mech mechanics (
        .clock(clock),
        .reset_n(reset_n_sync),
        .scan_enable(scan_en),
        .current_start(current_start),
        .nine_phase(nine_phase),
        .older(older),
        .current_flat(current_flat),
        .shape_flat(shape_flat),
        .inverse_inertia_flat(inverse_inertia_flat),
        .load_flat(load_flat),
        .speed_taken(speed_taken),
        .speed_flat(speed_flat),
        .row_flat(row_flat),
        .mechanics_finish(mechanics_finish)
    );

    // EGRESS
    mme_egress egress (
        .clock(clock),
        .reset_n(reset_n_sync),
        .scan_enable(scan_en),
        .lane_phase_flat(result_phase_flat),
        .lane_write(result_write[0]),
        .valid_result(valid_result),
        .kind_result(kind_result),
        .machine_result(machine_result),
        .high_result(high_result),
        .inverse_grant(inverse_grant),
        .nine_phase(nine_phase),
        .count_flat(count_flat),
        .m_axis_tready(m_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .buffer_full(buffer_full)
    );

    // SCAN CHAINS ARE STITCHED AFTER PLACEMENT
    assign scan_out = 8'd0;

endmodule
