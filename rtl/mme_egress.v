// Holds one result buffer per machine and sends the result packets in the order their inverse stages run.
module mme_egress (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire [107:0] lane_phase_flat,
    input  wire         lane_write,
    input  wire         valid_result,
    input  wire [1:0]   kind_result,
    input  wire         machine_result,
    input  wire         high_result,
    input  wire [1:0]   inverse_grant,
    input  wire [1:0]   nine_phase,
    input  wire [9:0]   count_flat,
    input  wire         m_axis_tready,
    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    output wire [1:0]   buffer_full
);

    // ENCODINGS
    localparam [1:0] KIND_INVERSE = 2'd3;

    // STREAM STATE
    reg        head_q;
    reg [1:0]  beat_q;
    reg        out_valid_q;
    reg        out_last_q;
    reg [63:0] out_data_q;

    wire [1:0]   ready_low;
    wire [1:0]   ready_high;
    wire [1:0]   packet_nine;
    wire [9:0]   packet_count;
    wire [215:0] buffer_low_flat;
    wire [107:0] buffer_high_flat;

    // A BEAT LEAVES FROM THE BUFFER, AT THE EARLIEST ONE EDGE AFTER THE LANES WRITE IT
    wire        head_nine = packet_nine[head_q];
    wire        beat_ready = (beat_q == 2'd2) ? ready_high[head_q] : ready_low[head_q];
    wire        beat_available = buffer_full[head_q] & beat_ready;
    wire        take = ~out_valid_q | m_axis_tready;
    wire        load = take & beat_available;
    wire        final_beat = beat_q == (head_nine ? 2'd2 : 2'd1);
    wire        finishing = load & final_beat;
    wire [107:0] head_low = head_q ? buffer_low_flat[215:108] : buffer_low_flat[107:0];
    wire [53:0]  head_high = head_q ? buffer_high_flat[107:54] : buffer_high_flat[53:0];
    wire [4:0]   head_count = head_q ? packet_count[9:5] : packet_count[4:0];
    wire [63:0]  beat_first = {3'b100, head_nine, head_count, head_q, head_low[53:0]};
    wire [63:0]  beat_second = {10'd0, head_low[107:54]};
    wire [63:0]  beat_third = {10'd0, head_high};
    wire [63:0]  beat_data = (beat_q == 2'd0) ? beat_first : ((beat_q == 2'd1) ? beat_second : beat_third);

    // RESULT BUFFERS
    genvar machine;
    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_machine
            localparam [0:0] SELF = machine;

            reg         full_q;
            reg         granted_q;
            reg         ready_low_q;
            reg         ready_high_q;
            reg         nine_q;
            reg [4:0]   count_q;
            reg [107:0] low_q;
            reg [53:0]  high_q;

            wire inverse_write = valid_result & (kind_result == KIND_INVERSE) & (machine_result == SELF) & lane_write;
            wire write_low = inverse_write & ~high_result;
            wire write_high = inverse_write & high_result;
            wire done = finishing & (head_q == SELF);
            wire clock_low;
            wire clock_high;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    full_q <= 1'b0;
                    ready_low_q <= 1'b0;
                    ready_high_q <= 1'b0;
                end else if (inverse_grant[machine]) begin
                    full_q <= 1'b1;
                end else if (done) begin
                    full_q <= 1'b0;
                    ready_low_q <= 1'b0;
                    ready_high_q <= 1'b0;
                end else begin
                    if (write_low) begin
                        ready_low_q <= 1'b1;
                    end
                    if (write_high) begin
                        ready_high_q <= 1'b1;
                    end
                end
            end

            // The header fields are taken one cycle after the grant, which comes late
            // in its cycle. No beat of the packet can leave before the lanes deliver.
            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    granted_q <= 1'b0;
                end else begin
                    granted_q <= inverse_grant[machine];
                end
            end

            always @(posedge clock) begin
                if (granted_q) begin
                    nine_q <= nine_phase[machine];
                    count_q <= count_flat[5*machine +: 5];
                end
            end

            mme_clkgate gate_low (
                .clock_in(clock),
                .enable(write_low),
                .test_enable(scan_enable),
                .clock_out(clock_low)
            );

            mme_clkgate gate_high (
                .clock_in(clock),
                .enable(write_high),
                .test_enable(scan_enable),
                .clock_out(clock_high)
            );

            always @(posedge clock_low) begin
                low_q <= lane_phase_flat;
            end

            always @(posedge clock_high) begin
                high_q <= lane_phase_flat[53:0];
            end

            assign buffer_full[machine] = full_q;
            assign ready_low[machine] = ready_low_q;
            assign ready_high[machine] = ready_high_q;
            assign packet_nine[machine] = nine_q;
            assign packet_count[5*machine +: 5] = count_q;
            assign buffer_low_flat[108*machine +: 108] = low_q;
            assign buffer_high_flat[54*machine +: 54] = high_q;
        end
    endgenerate

    // STREAM MASTER
    wire head_kept = buffer_full[head_q] & ~finishing;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_q <= 1'b0;
            beat_q <= 2'd0;
            out_valid_q <= 1'b0;
            out_last_q <= 1'b0;
        end else begin
            if (~head_kept & buffer_full[~head_q]) begin
                head_q <= ~head_q;
            end else if (~head_kept & inverse_grant[0]) begin
                head_q <= 1'b0;
            end else if (~head_kept & inverse_grant[1]) begin
                head_q <= 1'b1;
            end
            if (load) begin
                beat_q <= final_beat ? 2'd0 : (beat_q + 2'd1);
                out_last_q <= final_beat;
            end
            if (take) begin
                out_valid_q <= beat_available;
            end
        end
    end

    always @(posedge clock) begin
        if (load) begin
            out_data_q <= beat_data;
        end
    end

    assign m_axis_tdata = out_data_q;
    assign m_axis_tvalid = out_valid_q;
    assign m_axis_tlast = out_last_q;

endmodule
