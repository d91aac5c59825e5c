// Sequences the steps of both machines: acceptance, stage order and the control of the lane pipeline.
module mme_seq (
    input  wire       clock,
    input  wire       reset_n,
    input  wire [1:0] accept_start,
    input  wire       accept_nine,
    input  wire [1:0] accept_abort,
    input  wire [1:0] voltages_done,
    input  wire [1:0] buffer_full,
    input  wire [1:0] predictor_finish,
    input  wire [1:0] mechanics_finish,
    input  wire [1:0] open_voltage,
    output wire [1:0] busy,
    output wire [1:0] nine_phase,
    output wire       older,
    output wire [1:0] accept_ok_six,
    output wire [1:0] accept_ok_nine,
    output wire [1:0] inverse_grant,
    output wire       slot_valid,
    output wire [1:0] slot_kind,
    output wire       slot_machine,
    output wire       slot_pass,
    output wire [3:0] slot_index,
    output wire       slot_nine,
    output wire       valid_broadcast,
    output wire       valid_first,
    output wire       valid_second,
    output wire       valid_third,
    output wire [1:0] kind_second,
    output wire       machine_second,
    output wire       high_second,
    output wire [1:0] kind_third,
    output wire       machine_third,
    output wire       high_third
);

    // ENCODINGS
    localparam [1:0] KIND_FORWARD = 2'd1;
    localparam [1:0] KIND_CURRENT = 2'd2;
    localparam [1:0] KIND_INVERSE = 2'd3;
    localparam [1:0] NEXT_FORWARD = 2'd0;
    localparam [1:0] NEXT_CURRENT = 2'd1;
    localparam [1:0] NEXT_INVERSE = 2'd2;
    localparam [1:0] NEXT_NONE = 2'd3;

    // SLOT DESCRIPTOR: THE BROADCAST LOADED AT THE NEXT EDGE
    reg       slot_valid_q;
    reg [1:0] slot_kind_q;
    reg       slot_machine_q;
    reg       slot_pass_q;
    reg [3:0] slot_index_q;
    reg       older_q;

    wire [1:0] ready;
    wire [3:0] next_stage_all;
    wire [1:0] busy_next;
    wire [11:0] slots_left_all;

    wire       current_nine = nine_phase[slot_machine_q];
    wire [3:0] last_index = current_nine ? 4'd8 : 4'd5;
    wire       index_last = slot_index_q == last_index;
    wire       pass_last = (slot_kind_q == KIND_CURRENT) | (slot_pass_q == current_nine);
    wire       slot_last = slot_valid_q & index_last & pass_last;
    wire       bus_free = ~slot_valid_q | slot_last;
    wire       grant_valid = bus_free & (|ready);
    wire       grant_machine = ready[older_q] ? older_q : ~older_q;
    wire [1:0] grant_kind = (grant_machine ? next_stage_all[3:2] : next_stage_all[1:0]) + 2'd1;

    // PER-MACHINE STEP STATE
    genvar machine;
    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_machine
            localparam OTHER = 1 - machine;
            localparam [0:0] SELF = machine;

            reg       busy_q;
            reg       nine_q;
            reg       voltages_in_q;
            reg [1:0] next_stage_q;
            reg [4:0] wait_count_q;
            reg [5:0] slots_left_q;
            reg       electrical_done_q;
            reg       predictor_done_q;
            reg       mechanics_done_q;

            wire voltages_ready = voltages_in_q | voltages_done[machine];
            wire wait_over = wait_count_q <= 5'd1;
            wire ready_forward = busy_q & (next_stage_q == NEXT_FORWARD) & voltages_ready;
            wire ready_current = busy_q & (next_stage_q == NEXT_CURRENT) & wait_over;
            wire inverse_blocked = (older_q != SELF) & busy[OTHER] & (next_stage_all[2*OTHER +: 2] != NEXT_NONE);
            wire ready_inverse = busy_q & (next_stage_q == NEXT_INVERSE) & wait_over & ~buffer_full[machine] & ~inverse_blocked;
            wire granted = grant_valid & (grant_machine == SELF);
            wire slot_owned = slot_valid_q & (slot_machine_q == SELF);
            wire electrical_ending = slot_owned & slot_last & (slot_kind_q == KIND_INVERSE);
            wire step_complete = (electrical_done_q | electrical_ending) & (predictor_done_q | predictor_finish[machine]) & (mechanics_done_q | mechanics_finish[machine]);
            wire [4:0] forward_wait = nine_q ? 5'd18 : 5'd10;
            wire [4:0] current_wait = nine_q ? 5'd9 : 5'd6;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    busy_q <= 1'b0;
                    nine_q <= 1'b0;
                    voltages_in_q <= 1'b0;
                    next_stage_q <= NEXT_FORWARD;
                    wait_count_q <= 5'd0;
                    slots_left_q <= 6'd0;
                    electrical_done_q <= 1'b0;
                    predictor_done_q <= 1'b0;
                    mechanics_done_q <= 1'b0;
                end else if (accept_start[machine]) begin
                    busy_q <= 1'b1;
                    nine_q <= accept_nine;
                    voltages_in_q <= 1'b0;
                    next_stage_q <= NEXT_FORWARD;
                    wait_count_q <= 5'd0;
                    slots_left_q <= accept_nine ? 6'd45 : 6'd18;
                    electrical_done_q <= 1'b0;
                    predictor_done_q <= 1'b0;
                    mechanics_done_q <= 1'b0;
                end else begin
                    if (accept_abort[machine] | step_complete) begin
                        busy_q <= 1'b0;
                    end
                    if (voltages_done[machine]) begin
                        voltages_in_q <= 1'b1;
                    end
                    if (granted) begin
                        next_stage_q <= next_stage_q + 2'd1;
                    end
                    if (granted & (next_stage_q == NEXT_FORWARD)) begin
                        wait_count_q <= forward_wait;
                    end else if (granted) begin
                        wait_count_q <= current_wait;
                    end else if (wait_count_q != 5'd0) begin
                        wait_count_q <= wait_count_q - 5'd1;
                    end
                    if (slot_owned) begin
                        slots_left_q <= slots_left_q - 6'd1;
                    end
                    if (electrical_ending) begin
                        electrical_done_q <= 1'b1;
                    end
                    if (predictor_finish[machine]) begin
                        predictor_done_q <= 1'b1;
                    end
                    if (mechanics_finish[machine]) begin
                        mechanics_done_q <= 1'b1;
                    end
                end
            end

            assign ready[machine] = ready_forward | ready_current | ready_inverse;
            assign busy[machine] = busy_q;
            assign busy_next[machine] = busy_q & ~step_complete;
            assign nine_phase[machine] = nine_q;
            assign next_stage_all[2*machine +: 2] = next_stage_q;
            assign slots_left_all[6*machine +: 6] = slots_left_q;
            assign inverse_grant[machine] = granted & (next_stage_q == NEXT_INVERSE);
        end
    endgenerate

    // ACCEPTANCE, JUDGED ON THE STATE AFTER THE COMING EDGE, TWO CYCLES BEFORE THE HEADER IS
    // DECODED. A MACHINE WHOSE VOLTAGE PACKET IS OPEN COUNTS AS IDLE, SINCE A HEADER ENDS THAT
    // PACKET. WITH THE OTHER STEP IN FLIGHT THE DATA BEATS OF THE NEW PACKET ARE SEEN ON THE PORT
    // BEFORE THEY ARE TAKEN, TWO CYCLES EACH, WHICH THE BUS-CYCLE MARGINS ALLOW FOR.
    wire [1:0] busy_counted = busy_next & ~open_voltage;

    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_accept
            localparam OTHER = 1 - machine;

            wire other_six_early = ~nine_phase[OTHER] & ((next_stage_all[2*OTHER +: 2] == NEXT_FORWARD) | (next_stage_all[2*OTHER +: 2] == NEXT_CURRENT));
            wire other_ending_six = slots_left_all[6*OTHER +: 6] <= 6'd5;
            wire other_ending_nine = slots_left_all[6*OTHER +: 6] <= 6'd7;

            assign accept_ok_six[machine] = ~busy_counted[machine] & (~busy_counted[OTHER] | other_six_early | other_ending_six);
            assign accept_ok_nine[machine] = ~busy_counted[machine] & (~busy_counted[OTHER] | other_ending_nine);
        end
    endgenerate

    // STAGE ORDER AND SLOT ADVANCE
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid_q <= 1'b0;
            slot_kind_q <= KIND_FORWARD;
            slot_machine_q <= 1'b0;
            slot_pass_q <= 1'b0;
            slot_index_q <= 4'd0;
        end else if (grant_valid) begin
            slot_valid_q <= 1'b1;
            slot_kind_q <= grant_kind;
            slot_machine_q <= grant_machine;
            slot_pass_q <= 1'b0;
            slot_index_q <= 4'd0;
        end else if (slot_valid_q & ~slot_last & index_last) begin
            slot_pass_q <= 1'b1;
            slot_index_q <= 4'd0;
        end else if (slot_valid_q & ~slot_last) begin
            slot_index_q <= slot_index_q + 4'd1;
        end else begin
            slot_valid_q <= 1'b0;
        end
    end

    // AGE OF THE STEPS IN FLIGHT
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            older_q <= 1'b0;
        end else if (accept_start[0]) begin
            older_q <= busy[1];
        end else if (accept_start[1]) begin
            older_q <= ~busy[0];
        end
    end

    // LANE CONTROL PIPELINE
    reg       valid_broadcast_q;
    reg       valid_first_q;
    reg       valid_second_q;
    reg       valid_third_q;
    reg [1:0] kind_broadcast_q;
    reg [1:0] kind_first_q;
    reg [1:0] kind_second_q;
    reg [1:0] kind_third_q;
    reg       machine_broadcast_q;
    reg       machine_first_q;
    reg       machine_second_q;
    reg       machine_third_q;
    reg       high_broadcast_q;
    reg       high_first_q;
    reg       high_second_q;
    reg       high_third_q;

    wire slot_high = (slot_kind_q == KIND_CURRENT) ? (slot_index_q >= 4'd6) : slot_pass_q;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_broadcast_q <= 1'b0;
            valid_first_q <= 1'b0;
            valid_second_q <= 1'b0;
            valid_third_q <= 1'b0;
        end else begin
            valid_broadcast_q <= slot_valid_q;
            valid_first_q <= valid_broadcast_q;
            valid_second_q <= valid_first_q;
            valid_third_q <= valid_second_q;
        end
    end

    always @(posedge clock) begin
        kind_broadcast_q <= slot_kind_q;
        kind_first_q <= kind_broadcast_q;
        kind_second_q <= kind_first_q;
        kind_third_q <= kind_second_q;
        machine_broadcast_q <= slot_machine_q;
        machine_first_q <= machine_broadcast_q;
        machine_second_q <= machine_first_q;
        machine_third_q <= machine_second_q;
        high_broadcast_q <= slot_high;
        high_first_q <= high_broadcast_q;
        high_second_q <= high_first_q;
        high_third_q <= high_second_q;
    end

    // OUTPUTS
    assign older = older_q;
    assign slot_valid = slot_valid_q;
    assign slot_kind = slot_kind_q;
    assign slot_machine = slot_machine_q;
    assign slot_pass = slot_pass_q;
    assign slot_index = slot_index_q;
    assign slot_nine = current_nine;
    assign valid_broadcast = valid_broadcast_q;
    assign valid_first = valid_first_q;
    assign valid_second = valid_second_q;
    assign valid_third = valid_third_q;
    assign kind_second = kind_second_q;
    assign machine_second = machine_second_q;
    assign high_second = high_second_q;
    assign kind_third = kind_third_q;
    assign machine_third = machine_third_q;
    assign high_third = high_third_q;

endmodule
