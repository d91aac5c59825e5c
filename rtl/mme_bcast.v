// Selects the broadcast operand and the coefficient of every lane, and registers them.
module mme_bcast (
    input  wire         clock,
    input  wire         scan_enable,
    input  wire         slot_valid,
    input  wire         slot_machine,
    input  wire         slot_pass,
    input  wire [3:0]   slot_index,
    input  wire         slot_nine,
    input  wire         slot_grant,
    input  wire         slot_grant_machine,
    input  wire [1:0]   slot_grant_kind,
    input  wire         slot_pass_end,
    input  wire [323:0] voltage_flat,
    input  wire [575:0] flux_flat,
    input  wire [323:0] current_flat,
    input  wire [431:0] inductance_flat,
    input  wire [35:0]  zero_inductance_flat,
    output wire [17:0]  operand,
    output wire [107:0] coefficient_flat,
    output wire [5:0]   start,
    output wire         preload,
    output wire [5:0]   write
);

    // ENCODINGS
    localparam [1:0] KIND_FORWARD = 2'd1;
    localparam [1:0] KIND_CURRENT = 2'd2;
    localparam [1:0] KIND_INVERSE = 2'd3;

    // OPERAND SELECT, ONE-HOT FOR EACH KIND, SET ONE SLOT AHEAD
    // The slots of a pass walk through their machine's elements in order, so a
    // select moves on by one element a cycle, restarts at the first element of
    // a granted stage and returns to it at the end of a pass. Only the first
    // elements wait for the grant. A kind that is not selected reads as zero,
    // and so does its rounded flux, so the three selections can be ORed.
    reg [17:0] select_voltage;
    reg [17:0] select_flux;           // drives the rounded bits of the flux
    reg [17:0] select_flux_low;       // drives the rounding bits, to halve the fanout
    reg [17:0] select_current;
    reg        slot_current;
    reg        slot_inverse;

    wire [53:0] select_flat = {select_current, select_flux, select_voltage};
    wire [53:0] select_next;

    genvar kind;
    genvar machine;
    genvar index;
    generate
        for (kind = 0; kind < 3; kind = kind + 1) begin : gen_select_kind
            localparam [1:0] KIND = KIND_FORWARD + kind;

            for (machine = 0; machine < 2; machine = machine + 1) begin : gen_select_machine
                localparam [0:0] MACHINE = machine;
                localparam       FIRST = 18*kind + 9*machine;

                wire granted_here = (slot_grant_machine == MACHINE) & (slot_grant_kind == KIND);
                wire wrap_here = slot_pass_end & (|select_flat[FIRST +: 9]);

                assign select_next[FIRST] = slot_grant ? granted_here : wrap_here;

                for (index = 1; index < 9; index = index + 1) begin : gen_select_index
                    assign select_next[FIRST+index] = ~slot_grant & ~slot_pass_end & select_flat[FIRST+index-1];
                end
            end
        end
    endgenerate

    always @(posedge clock) begin
        select_voltage <= select_next[17:0];
        select_current <= select_next[53:36];
        if (slot_grant) begin
            slot_current <= slot_grant_kind == KIND_CURRENT;
            slot_inverse <= slot_grant_kind == KIND_INVERSE;
        end
    end

    // Synthesis would merge the two flux selects without the keep attributes.
    (* keep *)
    always @(posedge clock) begin
        select_flux <= select_next[35:18];
    end

    (* keep *)
    always @(posedge clock) begin
        select_flux_low <= select_next[35:18];
    end

    wire [18*19-1:0] voltage_chain;
    wire [32*19-1:0] flux_chain;
    wire [18*19-1:0] current_chain;

    assign voltage_chain[17:0] = 18'd0;
    assign flux_chain[31:0] = 32'd0;
    assign current_chain[17:0] = 18'd0;

    genvar element;
    generate
        for (element = 0; element < 18; element = element + 1) begin : gen_element
            wire [17:0] voltage_term = voltage_flat[18*element +: 18] & {18{select_voltage[element]}};
            wire [31:0] flux_term = flux_flat[32*element +: 32] & {{18{select_flux[element]}}, {14{select_flux_low[element]}}};
            wire [17:0] current_term = current_flat[18*element +: 18] & {18{select_current[element]}};

            assign voltage_chain[18*(element+1) +: 18] = voltage_chain[18*element +: 18] | voltage_term;
            assign flux_chain[32*(element+1) +: 32] = flux_chain[32*element +: 32] | flux_term;
            assign current_chain[18*(element+1) +: 18] = current_chain[18*element +: 18] | current_term;
        end
    endgenerate

    wire [17:0] voltage_selected = voltage_chain[18*18 +: 18];
    wire [31:0] flux_selected = flux_chain[32*18 +: 32];
    wire [17:0] current_selected = current_chain[18*18 +: 18];
    wire [17:0] flux_rounded;

    mme_round_sat #(.IN_WIDTH(32), .SHIFT(14), .OUT_WIDTH(18)) round_flux (
        .value_in(flux_selected),
        .value_out(flux_rounded)
    );

    wire [17:0] operand_next = voltage_selected | flux_rounded | current_selected;

    // FIXED VSD COEFFICIENTS
    wire [107:0] transform_flat;

    mme_vsd_coef transform (
        .nine(slot_nine),
        .inverse(slot_inverse),
        .pass(slot_pass),
        .index(slot_index),
        .coefficient_flat(transform_flat)
    );

    // INDUCTANCE WORDS OF THE SLOT'S MACHINE
    wire [215:0] inductance_machine = slot_machine ? inductance_flat[431:216] : inductance_flat[215:0];
    wire [17:0]  zero_inductance = slot_machine ? zero_inductance_flat[35:18] : zero_inductance_flat[17:0];
    wire         index_last = slot_index == (slot_nine ? 4'd8 : 4'd5);
    wire         odd = slot_index[0];

    // PER-LANE COEFFICIENT AND ACCUMULATION FLAGS
    wire [107:0] coefficient_next;
    wire [5:0]   start_next;
    wire [5:0]   write_next;

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : gen_lane
            localparam [2:0] SUBSPACE_LOW = lane / 2;
            localparam [0:0] SECOND = (lane % 2) == 1;
            localparam       ZERO_LANE = (lane == 2);
            localparam       HIGH_PASS_LANE = (lane < 3);
            localparam       FIRST_PAIR = (lane < 2);

            wire [2:0]  subspace = (FIRST_PAIR && (slot_index >= 4'd6)) ? 3'd3 : SUBSPACE_LOW;
            wire [53:0] word = inductance_machine[54*subspace +: 54];
            wire [17:0] self_term = SECOND ? word[53:36] : word[17:0];
            wire [17:0] cross_term = word[35:18];
            wire        pair_active = (slot_index[3:1] == subspace) & (slot_index != 4'd8);
            wire        zero_active = ZERO_LANE & (slot_index == 4'd8);
            wire [17:0] pair_coefficient = (odd ^ SECOND) ? cross_term : self_term;
            wire [17:0] current_coefficient = zero_active ? zero_inductance : (pair_active ? pair_coefficient : 18'd0);
            wire        current_start = zero_active | (pair_active & ~odd);
            wire        current_write = zero_active | (pair_active & odd);
            wire        lane_in_range = ~slot_pass | HIGH_PASS_LANE;

            assign coefficient_next[18*lane +: 18] = slot_current ? current_coefficient : transform_flat[18*lane +: 18];
            assign start_next[lane] = slot_current ? current_start : (slot_index == 4'd0);
            assign write_next[lane] = slot_current ? current_write : (index_last & lane_in_range);
        end
    endgenerate

    // BROADCAST REGISTER, CLOCKED ONLY FOR A VALID SLOT
    wire clock_broadcast;

    mme_clkgate gate_broadcast (
        .clock_in(clock),
        .enable(slot_valid),
        .test_enable(scan_enable),
        .clock_out(clock_broadcast)
    );

    reg [17:0]  operand_q;
    reg [107:0] coefficient_q;
    reg [5:0]   start_q;
    reg         preload_q;
    reg [5:0]   write_q;

    always @(posedge clock_broadcast) begin
        operand_q <= operand_next;
        coefficient_q <= coefficient_next;
        start_q <= start_next;
        preload_q <= ~slot_current & ~slot_inverse & (slot_index == 4'd0);
        write_q <= write_next;
    end

    assign operand = operand_q;
    assign coefficient_flat = coefficient_q;
    assign start = start_q;
    assign preload = preload_q;
    assign write = write_q;

endmodule
