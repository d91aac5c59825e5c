// Keeps the staged, committed and latched parameter sets of both machines and the step count.
module mme_params (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,
    input  wire        step,
    input  wire [1:0]  stage_write,
    input  wire [71:0] stage_value,
    input  wire [1:0]  latch,
    output wire [35:0] resistance_flat,
    output wire [35:0] zero_inductance_flat,
    output wire [35:0] inverse_inertia_flat,
    output wire [35:0] load_flat,
    output wire [9:0]  count_flat
);

    // STEP COUNT, ADVANCED BY EVERY STROBE
    reg  [4:0] step_count_q;
    wire [4:0] step_count_next = step_count_q + 5'd1;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            step_count_q <= 5'd0;
        end else if (step) begin
            step_count_q <= step_count_next;
        end
    end

    // THREE COPIES PER MACHINE
    genvar machine;
    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_machine
            wire clock_staged;
            wire clock_committed;
            wire clock_latched;

            mme_clkgate gate_staged (
                .clock_in(clock),
                .enable(stage_write[machine]),
                .test_enable(scan_enable),
                .clock_out(clock_staged)
            );

            mme_clkgate gate_committed (
                .clock_in(clock),
                .enable(step),
                .test_enable(scan_enable),
                .clock_out(clock_committed)
            );

            mme_clkgate gate_latched (
                .clock_in(clock),
                .enable(latch[machine]),
                .test_enable(scan_enable),
                .clock_out(clock_latched)
            );

            reg [71:0] staged_q;
            reg [71:0] committed_q;
            reg [71:0] latched_q;
            reg [4:0]  latched_count_q;

            always @(posedge clock_staged or negedge reset_n) begin
                if (!reset_n) begin
                    staged_q <= 72'd0;
                end else begin
                    staged_q <= stage_value;
                end
            end

            always @(posedge clock_committed or negedge reset_n) begin
                if (!reset_n) begin
                    committed_q <= 72'd0;
                end else begin
                    committed_q <= staged_q;
                end
            end

            // A STROBE AT THE LAST BEAT'S EDGE COUNTS AS EARLIER THAN THE PACKET
            always @(posedge clock_latched or negedge reset_n) begin
                if (!reset_n) begin
                    latched_q <= 72'd0;
                    latched_count_q <= 5'd0;
                end else begin
                    latched_q <= step ? staged_q : committed_q;
                    latched_count_q <= step ? step_count_next : step_count_q;
                end
            end

            assign resistance_flat[18*machine +: 18] = latched_q[17:0];
            assign zero_inductance_flat[18*machine +: 18] = latched_q[35:18];
            assign inverse_inertia_flat[18*machine +: 18] = latched_q[53:36];
            assign load_flat[18*machine +: 18] = latched_q[71:54];
            assign count_flat[5*machine +: 5] = latched_count_q;
        end
    endgenerate

endmodule
