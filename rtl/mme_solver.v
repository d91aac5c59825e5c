// Holds the flux and current registers of both machines and forms the next predictors.
module mme_solver (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire [191:0] lane_result_flat,
    input  wire [5:0]   lane_write,
    input  wire         machine_local,
    input  wire         high_local,
    input  wire         valid_result,
    input  wire [1:0]   kind_result,
    input  wire         machine_result,
    input  wire         high_result,
    input  wire [1:0]   nine_phase,
    input  wire         older,
    input  wire [35:0]  resistance_flat,
    input  wire [63:0]  speed_flat,
    input  wire [255:0] shape_flat,
    output wire [575:0] flux_flat,
    output wire [323:0] current_flat,
    output wire [191:0] preload_flat,
    output wire [1:0]   predictor_finish,
    output wire [1:0]   speed_taken,
    output wire [1:0]   current_start
);

    // ENCODINGS
    localparam [1:0] KIND_FORWARD = 2'd1;
    localparam [1:0] KIND_CURRENT = 2'd2;

    // PREDICTOR WRITE PORT, DRIVEN BY THE LAST PREDICTOR STAGE
    wire        predictor_write_valid;
    wire        predictor_write_machine;
    wire [3:0]  predictor_write_index;
    wire [31:0] predictor_value;

    // FLUX AND CURRENT REGISTERS, ONE GATED GROUP PER MACHINE AND COMPONENT
    genvar machine;
    genvar component;
    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_machine
            for (component = 0; component < 9; component = component + 1) begin : gen_component
                localparam       LANE = component % 6;
                localparam [0:0] HIGH = (component >= 6);
                localparam [0:0] SELF = machine;
                localparam [3:0] INDEX = component;
                localparam       ELEMENT = 9 * machine + component;

                wire lane_flux_write = valid_result & (kind_result == KIND_FORWARD) & (machine_result == SELF) & (high_result == HIGH) & lane_write[LANE];
                wire predictor_write = predictor_write_valid & (predictor_write_machine == SELF) & (predictor_write_index == INDEX);
                wire flux_enable = lane_flux_write | predictor_write;
                wire current_enable = valid_result & (kind_result == KIND_CURRENT) & (machine_result == SELF) & (high_result == HIGH) & lane_write[LANE];
                wire clock_flux;
                wire clock_current;

                mme_clkgate gate_flux (
                    .clock_in(clock),
                    .enable(flux_enable),
                    .test_enable(scan_enable),
                    .clock_out(clock_flux)
                );

                mme_clkgate gate_current (
                    .clock_in(clock),
                    .enable(current_enable),
                    .test_enable(scan_enable),
                    .clock_out(clock_current)
                );

                reg [31:0] flux_q;
                reg [17:0] current_q;

                always @(posedge clock_flux or negedge reset_n) begin
                    if (!reset_n) begin
                        flux_q <= 32'd0;
                    end else begin
                        flux_q <= predictor_write ? predictor_value : lane_result_flat[32*LANE +: 32];
                    end
                end

                always @(posedge clock_current) begin
                    current_q <= lane_result_flat[32*LANE +: 18];
                end

                assign flux_flat[32*ELEMENT +: 32] = flux_q;
                assign current_flat[18*ELEMENT +: 18] = current_q;
            end
        end
    endgenerate

    // PRELOAD OF THE FORWARD ACCUMULATION: THE PREDICTOR HELD IN THE FLUX REGISTER
    // A lane adds it only for the first slot of a forward pass, so it needs no
    // kind gating here.
    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : gen_preload
            localparam HIGH_VALID = (lane < 3);
            localparam LOW_ELEMENT = lane;
            localparam HIGH_ELEMENT = HIGH_VALID ? (lane + 6) : lane;

            wire [31:0] machine0_value = high_local ? flux_flat[32*HIGH_ELEMENT +: 32] : flux_flat[32*LOW_ELEMENT +: 32];
            wire [31:0] machine1_value = high_local ? flux_flat[32*(HIGH_ELEMENT+9) +: 32] : flux_flat[32*(LOW_ELEMENT+9) +: 32];
            wire [31:0] selected = machine_local ? machine1_value : machine0_value;

            assign preload_flat[32*lane +: 32] = selected;
        end
    endgenerate

    // PREDICTOR ISSUE: ONE COMPONENT PER CYCLE, STARTED WHEN THE FIRST CURRENT OF A STEP IS WRITTEN
    wire [1:0] start_event;
    wire [1:0] request;
    reg  [1:0] pending_q;
    reg        issue_active_q;
    reg        issue_machine_q;
    reg  [3:0] issue_index_q;

    assign start_event[0] = valid_result & (kind_result == KIND_CURRENT) & ~machine_result & ~high_result & lane_write[0];
    assign start_event[1] = valid_result & (kind_result == KIND_CURRENT) & machine_result & ~high_result & lane_write[0];
    assign request = pending_q | start_event;

    wire issue_nine = nine_phase[issue_machine_q];
    wire issue_last = issue_active_q & (issue_index_q == (issue_nine ? 4'd8 : 4'd5));
    wire issue_free = ~issue_active_q | issue_last;
    wire pick_valid = issue_free & (|request);
    wire pick_machine = request[older] ? older : ~older;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_q <= 2'b00;
            issue_active_q <= 1'b0;
            issue_machine_q <= 1'b0;
            issue_index_q <= 4'd0;
        end else begin
            pending_q[0] <= request[0] & ~(pick_valid & ~pick_machine);
            pending_q[1] <= request[1] & ~(pick_valid & pick_machine);
            if (pick_valid) begin
                issue_active_q <= 1'b1;
                issue_machine_q <= pick_machine;
                issue_index_q <= 4'd0;
            end else if (issue_last) begin
                issue_active_q <= 1'b0;
            end else if (issue_active_q) begin
                issue_index_q <= issue_index_q + 4'd1;
            end
        end
    end

    // OPERANDS OF THE ISSUED COMPONENT
    wire [161:0] issue_currents = issue_machine_q ? current_flat[323:162] : current_flat[161:0];
    wire [127:0] issue_shapes = issue_machine_q ? shape_flat[255:128] : shape_flat[127:0];
    wire [17:0] resistance = issue_machine_q ? resistance_flat[35:18] : resistance_flat[17:0];
    wire [31:0] speed = issue_machine_q ? speed_flat[63:32] : speed_flat[31:0];
    wire [15:0] shape = (issue_index_q == 4'd8) ? 16'd0 : issue_shapes[16*issue_index_q[2:0] +: 16];
    wire [17:0] speed_rounded;

    mme_round_sat #(.IN_WIDTH(32), .SHIFT(12), .OUT_WIDTH(18)) round_speed (
        .value_in(speed),
        .value_out(speed_rounded)
    );

    assign speed_taken[0] = issue_active_q & ~issue_machine_q & (issue_index_q == 4'd0);
    assign speed_taken[1] = issue_active_q & issue_machine_q & (issue_index_q == 4'd0);

    // PREDICTOR PIPELINE VALID BITS
    reg valid_issue_q;
    reg valid_first_q;
    reg valid_second_q;
    reg valid_third_q;
    reg valid_fourth_q;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_issue_q <= 1'b0;
            valid_first_q <= 1'b0;
            valid_second_q <= 1'b0;
            valid_third_q <= 1'b0;
            valid_fourth_q <= 1'b0;
        end else begin
            valid_issue_q <= issue_active_q;
            valid_first_q <= valid_issue_q;
            valid_second_q <= valid_first_q;
            valid_third_q <= valid_second_q;
            valid_fourth_q <= valid_third_q;
        end
    end

    // PREDICTOR STAGE CLOCK GATES
    wire clock_issue;
    wire clock_first;
    wire clock_second;
    wire clock_third;
    wire clock_fourth;

    mme_clkgate gate_issue (
        .clock_in(clock),
        .enable(issue_active_q),
        .test_enable(scan_enable),
        .clock_out(clock_issue)
    );

    mme_clkgate gate_first (
        .clock_in(clock),
        .enable(valid_issue_q),
        .test_enable(scan_enable),
        .clock_out(clock_first)
    );

    mme_clkgate gate_second (
        .clock_in(clock),
        .enable(valid_first_q),
        .test_enable(scan_enable),
        .clock_out(clock_second)
    );

    mme_clkgate gate_third (
        .clock_in(clock),
        .enable(valid_second_q),
        .test_enable(scan_enable),
        .clock_out(clock_third)
    );

    mme_clkgate gate_fourth (
        .clock_in(clock),
        .enable(valid_third_q),
        .test_enable(scan_enable),
        .clock_out(clock_fourth)
    );

    // ISSUE REGISTERS
    reg [17:0] operand_resistance;
    reg [17:0] operand_current;
    reg [17:0] operand_speed;
    reg [15:0] operand_shape;
    reg        machine_issue;
    reg [3:0]  index_issue;
    reg        last_issue;

    always @(posedge clock_issue) begin
        operand_resistance <= resistance;
        operand_current <= issue_currents[18*issue_index_q +: 18];
        operand_speed <= (issue_index_q == 4'd0) ? speed_rounded : operand_speed;
        operand_shape <= shape;
        machine_issue <= issue_machine_q;
        index_issue <= issue_index_q;
        last_issue <= issue_last;
    end

    // STAGE 1: 18x6 PARTIAL PRODUCTS OF THE RESISTIVE DROP AND THE BACK-EMF
    wire signed [17:0] resistance_signed = operand_resistance;
    wire signed [17:0] speed_signed = operand_speed;
    wire        [17:0] shape_extended = {{2{operand_shape[15]}}, operand_shape};
    wire signed [6:0]  current_low = {1'b0, operand_current[5:0]};
    wire signed [6:0]  current_middle = {1'b0, operand_current[11:6]};
    wire signed [5:0]  current_high = operand_current[17:12];
    wire signed [6:0]  shape_low = {1'b0, shape_extended[5:0]};
    wire signed [6:0]  shape_middle = {1'b0, shape_extended[11:6]};
    wire signed [5:0]  shape_high = shape_extended[17:12];
    // A product of 18 and 7 bits with an unsigned slice fits 24 bits: its top bit repeats the sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] drop_low_full = resistance_signed * current_low;
    wire signed [24:0] drop_middle_full = resistance_signed * current_middle;
    wire signed [24:0] emf_low_full = speed_signed * shape_low;
    wire signed [24:0] emf_middle_full = speed_signed * shape_middle;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [23:0] drop_high_full = resistance_signed * current_high;
    wire signed [23:0] emf_high_full = speed_signed * shape_high;

    reg [23:0] drop_low;
    reg [23:0] drop_middle;
    reg [23:0] drop_high;
    reg [23:0] emf_low;
    reg [23:0] emf_middle;
    reg [23:0] emf_high;
    reg        machine_first;
    reg [3:0]  index_first;
    reg        last_first;

    always @(posedge clock_first) begin
        drop_low <= drop_low_full[23:0];
        drop_middle <= drop_middle_full[23:0];
        drop_high <= drop_high_full;
        emf_low <= emf_low_full[23:0];
        emf_middle <= emf_middle_full[23:0];
        emf_high <= emf_high_full;
        machine_first <= machine_issue;
        index_first <= index_issue;
        last_first <= last_issue;
    end

    // STAGE 2: FLUX LESS DROP AND BACK-EMF IN CARRY-SAVE FORM
    // Each partial product is subtracted as its inversion plus one, and the six
    // ones form a constant row. The flux row comes through its select mux and
    // enters at the second level.
    wire [287:0] first_fluxes = machine_first ? flux_flat[575:288] : flux_flat[287:0];
    wire [31:0]  flux_first = first_fluxes[32*index_first +: 32];
    wire [43:0]  flux_row = {flux_first[31], flux_first, 11'd0};
    wire [43:0]  drop_low_row = ~{{20{drop_low[23]}}, drop_low};
    wire [43:0]  drop_middle_row = ~{{14{drop_middle[23]}}, drop_middle, 6'd0};
    wire [43:0]  drop_high_row = ~{{8{drop_high[23]}}, drop_high, 12'd0};
    wire [43:0]  emf_low_row = ~{{20{emf_low[23]}}, emf_low};
    wire [43:0]  emf_middle_row = ~{{14{emf_middle[23]}}, emf_middle, 6'd0};
    wire [43:0]  emf_high_row = ~{{8{emf_high[23]}}, emf_high, 12'd0};
    wire [43:0]  ones_row = 44'd6;

    wire [43:0] sum_a1 = drop_low_row ^ drop_middle_row ^ drop_high_row;
    wire [43:0] carry_a1 = {(drop_low_row[42:0] & drop_middle_row[42:0]) | (drop_low_row[42:0] & drop_high_row[42:0]) | (drop_middle_row[42:0] & drop_high_row[42:0]), 1'b0};
    wire [43:0] sum_b1 = emf_low_row ^ emf_middle_row ^ emf_high_row;
    wire [43:0] carry_b1 = {(emf_low_row[42:0] & emf_middle_row[42:0]) | (emf_low_row[42:0] & emf_high_row[42:0]) | (emf_middle_row[42:0] & emf_high_row[42:0]), 1'b0};

    wire [43:0] sum_a2 = sum_a1 ^ carry_a1 ^ sum_b1;
    wire [43:0] carry_a2 = {(sum_a1[42:0] & carry_a1[42:0]) | (sum_a1[42:0] & sum_b1[42:0]) | (carry_a1[42:0] & sum_b1[42:0]), 1'b0};
    wire [43:0] sum_b2 = carry_b1 ^ ones_row ^ flux_row;
    wire [43:0] carry_b2 = {(carry_b1[42:0] & ones_row[42:0]) | (carry_b1[42:0] & flux_row[42:0]) | (ones_row[42:0] & flux_row[42:0]), 1'b0};

    wire [43:0] sum_3 = sum_a2 ^ carry_a2 ^ sum_b2;
    wire [43:0] carry_3 = {(sum_a2[42:0] & carry_a2[42:0]) | (sum_a2[42:0] & sum_b2[42:0]) | (carry_a2[42:0] & sum_b2[42:0]), 1'b0};

    wire [43:0] sum_4 = sum_3 ^ carry_3 ^ carry_b2;
    wire [43:0] carry_4 = {(sum_3[42:0] & carry_3[42:0]) | (sum_3[42:0] & carry_b2[42:0]) | (carry_3[42:0] & carry_b2[42:0]), 1'b0};

    reg [43:0] predictor_sum_q;
    reg [43:0] predictor_carry_q;
    reg        machine_second_q;
    reg [3:0]  index_second;
    reg        last_second;

    always @(posedge clock_second) begin
        predictor_sum_q <= sum_4;
        predictor_carry_q <= carry_4;
        machine_second_q <= machine_first;
        index_second <= index_first;
        last_second <= last_first;
    end

    // STAGE 3: CARRY-PROPAGATE ADD OF THE PREDICTOR SUM
    wire [43:0] predictor_sum = predictor_sum_q + predictor_carry_q;

    reg [43:0] predictor_accumulator;
    reg        machine_third_q;
    reg [3:0]  index_third;
    reg        last_third;

    always @(posedge clock_third) begin
        predictor_accumulator <= predictor_sum;
        machine_third_q <= machine_second_q;
        index_third <= index_second;
        last_third <= last_second;
    end

    // STAGE 4: NARROWING, REGISTERED BEFORE IT FANS OUT TO THE FLUX REGISTERS
    wire [31:0] predictor_rounded;

    mme_round_sat #(.IN_WIDTH(44), .SHIFT(11), .OUT_WIDTH(32)) round_predictor (
        .value_in(predictor_accumulator),
        .value_out(predictor_rounded)
    );

    reg [31:0] predictor_value_q;
    reg        machine_fourth_q;
    reg [3:0]  index_fourth;
    reg        last_fourth;

    always @(posedge clock_fourth) begin
        predictor_value_q <= predictor_rounded;
        machine_fourth_q <= machine_third_q;
        index_fourth <= index_third;
        last_fourth <= last_third;
    end

    // STAGE 5: WRITE INTO THE FLUX REGISTER
    assign predictor_value = predictor_value_q;
    assign predictor_write_valid = valid_fourth_q;
    assign predictor_write_machine = machine_fourth_q;
    assign predictor_write_index = index_fourth;
    assign predictor_finish[0] = valid_fourth_q & last_fourth & ~machine_fourth_q;
    assign predictor_finish[1] = valid_fourth_q & last_fourth & machine_fourth_q;
    assign current_start = start_event;

endmodule
