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
    output wire       slot_machine,
    output wire       slot_pass,
    output wire [3:0] slot_index,
    output wire       slot_nine,
    output wire       slot_grant,
    output wire       slot_grant_machine,
    output wire [1:0] slot_grant_kind,
    output wire       slot_pass_end,
    output wire       valid_broadcast,
    output wire       valid_local,
    output wire       valid_accumulate,
    output wire       valid_sum,
    output wire       valid_result,
    output wire       machine_local,
    output wire       high_local,
    output wire [1:0] kind_sum,
    output wire [1:0] kind_result,
    output wire       machine_result,
    output wire       high_result
);

    // ENCODINGS
    localparam [1:0] KIND_FORWARD = 2'd1;
    localparam [1:0] KIND_CURRENT = 2'd2;
    localparam [1:0] KIND_INVERSE = 2'd3;
    localparam [1:0] NEXT_FORWARD = 2'd0;
    localparam [1:0] NEXT_CURRENT = 2'd1;
    localparam [1:0] NEXT_INVERSE = 2'd2;
    localparam [1:0] NEXT_NONE = 2'd3;

    // LANE DEPTH AND STAGE WAITS
    // DEPTH counts the cycles from the broadcast register to a lane result that
    // can be broadcast again. A stage lets the next one start no earlier than
    // its own length, nor before every operand of the next stage is written: a
    // flux DEPTH cycles after the last slot of its pass, a current DEPTH cycles
    // after the odd slot that ends its subspace. The waits count from the first
    // slot, and the binding operands are flux 0 of six phases, flux 6 of nine
    // phases and current 0.
    localparam       DEPTH = 6;
    localparam [4:0] FORWARD_WAIT_SIX = 5 + DEPTH;
    localparam [4:0] FORWARD_WAIT_NINE = (11 + DEPTH > 18) ? (11 + DEPTH) : 18;
    localparam [4:0] CURRENT_WAIT_SIX = (1 + DEPTH > 6) ? (1 + DEPTH) : 6;
    localparam [4:0] CURRENT_WAIT_NINE = (1 + DEPTH > 9) ? (1 + DEPTH) : 9;

    // SLOT DESCRIPTOR: THE BROADCAST LOADED AT THE NEXT EDGE
    reg       slot_valid_q;
    reg [1:0] slot_kind_q;
    reg       slot_machine_q;
    reg       slot_pass_q;
    reg [3:0] slot_index_q;
    reg       slot_nine_q;              // phase count of the slot's machine
    reg       index_last_q;             // last index of a pass
    reg       slot_last_q;              // last slot of the stage
    reg       older_q;

    wire [1:0] ready;
    wire [3:0] next_stage_all;
    wire [1:0] busy_next;
    wire [11:0] slots_left_all;

    wire       bus_free = ~slot_valid_q | slot_last_q;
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
            wire electrical_ending = slot_owned & slot_last_q & (slot_kind_q == KIND_INVERSE);
            wire step_complete = (electrical_done_q | electrical_ending) & (predictor_done_q | predictor_finish[machine]) & (mechanics_done_q | mechanics_finish[machine]);
            wire [4:0] forward_wait = nine_q ? FORWARD_WAIT_NINE : FORWARD_WAIT_SIX;
            wire [4:0] current_wait = nine_q ? CURRENT_WAIT_NINE : CURRENT_WAIT_SIX;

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
    // The end of a pass and of a stage are registered with the slot, so that
    // the grant starts from flops. A machine's phase count cannot change while
    // it owns a slot.
    wire       slot_advance = slot_valid_q & ~slot_last_q;
    wire       slot_valid_next = grant_valid | slot_advance;
    wire [1:0] slot_kind_next = grant_valid ? grant_kind : slot_kind_q;
    wire       slot_machine_next = grant_valid ? grant_machine : slot_machine_q;
    wire       slot_pass_next = ~grant_valid & (slot_pass_q | index_last_q);
    wire [3:0] slot_index_next = (grant_valid | index_last_q) ? 4'd0 : (slot_index_q + 4'd1);
    wire       slot_nine_next = nine_phase[slot_machine_next];
    wire       index_last_next = slot_index_next == (slot_nine_next ? 4'd8 : 4'd5);
    wire       pass_last_next = (slot_kind_next == KIND_CURRENT) | (slot_pass_next == slot_nine_next);
    wire       slot_last_next = slot_valid_next & index_last_next & pass_last_next;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid_q <= 1'b0;
            slot_kind_q <= KIND_FORWARD;
            slot_machine_q <= 1'b0;
            slot_pass_q <= 1'b0;
            slot_index_q <= 4'd0;
            slot_nine_q <= 1'b0;
            index_last_q <= 1'b0;
            slot_last_q <= 1'b0;
        end else begin
            slot_valid_q <= slot_valid_next;
            slot_kind_q <= slot_kind_next;
            slot_machine_q <= slot_machine_next;
            slot_nine_q <= slot_nine_next;
            index_last_q <= index_last_next;
            slot_last_q <= slot_last_next;
            if (slot_valid_next) begin
                slot_pass_q <= slot_pass_next;
                slot_index_q <= slot_index_next;
            end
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
    reg       valid_local_q;
    reg       valid_accumulate_q;
    reg       valid_sum_q;
    reg       valid_result_q;
    reg [1:0] kind_broadcast_q;
    reg [1:0] kind_local_q;
    reg [1:0] kind_accumulate_q;
    reg [1:0] kind_sum_q;
    reg [1:0] kind_result_q;
    reg       machine_broadcast_q;
    reg       machine_local_q;
    reg       machine_accumulate_q;
    reg       machine_sum_q;
    reg       machine_result_q;
    reg       high_broadcast_q;
    reg       high_local_q;
    reg       high_accumulate_q;
    reg       high_sum_q;
    reg       high_result_q;

    wire slot_high = (slot_kind_q == KIND_CURRENT) ? (slot_index_q >= 4'd6) : slot_pass_q;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_broadcast_q <= 1'b0;
            valid_local_q <= 1'b0;
            valid_accumulate_q <= 1'b0;
            valid_sum_q <= 1'b0;
            valid_result_q <= 1'b0;
        end else begin
            valid_broadcast_q <= slot_valid_q;
            valid_local_q <= valid_broadcast_q;
            valid_accumulate_q <= valid_local_q;
            valid_sum_q <= valid_accumulate_q;
            valid_result_q <= valid_sum_q;
        end
    end

    always @(posedge clock) begin
        kind_broadcast_q <= slot_kind_q;
        kind_local_q <= kind_broadcast_q;
        kind_accumulate_q <= kind_local_q;
        kind_sum_q <= kind_accumulate_q;
        kind_result_q <= kind_sum_q;
        machine_broadcast_q <= slot_machine_q;
        machine_local_q <= machine_broadcast_q;
        machine_accumulate_q <= machine_local_q;
        machine_sum_q <= machine_accumulate_q;
        machine_result_q <= machine_sum_q;
        high_broadcast_q <= slot_high;
        high_local_q <= high_broadcast_q;
        high_accumulate_q <= high_local_q;
        high_sum_q <= high_accumulate_q;
        high_result_q <= high_sum_q;
    end

    // OUTPUTS
    assign older = older_q;
    assign slot_valid = slot_valid_q;
    assign slot_machine = slot_machine_q;
    assign slot_pass = slot_pass_q;
    assign slot_index = slot_index_q;
    assign slot_nine = slot_nine_q;
    assign slot_grant = grant_valid;
    assign slot_grant_machine = grant_machine;
    assign slot_grant_kind = grant_kind;
    assign slot_pass_end = index_last_q;
    assign valid_broadcast = valid_broadcast_q;
    assign valid_local = valid_local_q;
    assign valid_accumulate = valid_accumulate_q;
    assign valid_sum = valid_sum_q;
    assign valid_result = valid_result_q;
    assign machine_local = machine_local_q;
    assign high_local = high_local_q;
    assign kind_sum = kind_sum_q;
    assign kind_result = kind_result_q;
    assign machine_result = machine_result_q;
    assign high_result = high_result_q;

endmodule
