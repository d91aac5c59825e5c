// Holds the six table SRAMs, their request registers and the capture bank of each machine.
module mme_table (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         hold,
    input  wire         scan_enable,
    input  wire         write_request,
    input  wire [2:0]   write_select,
    input  wire         write_machine,
    input  wire [6:0]   write_row,
    input  wire [53:0]  write_payload,
    input  wire         write_half,
    input  wire         read_request,
    input  wire         read_machine,
    input  wire [13:0]  row_flat,
    output wire [431:0] inductance_flat,
    output wire [255:0] shape_flat
);

    // REQUEST DECODE
    wire [6:0]  angle_row = read_machine ? row_flat[13:7] : row_flat[6:0];
    wire [7:0]  address_next = write_request ? {write_machine, write_row} : {read_machine, angle_row};
    wire        shape_word = write_select[2];
    wire [63:0] data_next = shape_word ? {write_payload[15:0], write_payload[47:0]} : {10'd0, write_payload[53:0]};
    wire        mask_low_next = ~shape_word | ~write_half;
    wire        mask_high_next = ~shape_word | write_half;
    wire [5:0]  select_one_hot = 6'd1 << write_select;
    wire [5:0]  memory_request_next = read_request ? 6'b111111 : (write_request ? select_one_hot : 6'b000000);
    wire        any_request = read_request | write_request;

    // SRAM REQUEST REGISTERS
    wire clock_request;

    mme_clkgate gate_request (
        .clock_in(clock),
        .enable(any_request),
        .test_enable(scan_enable),
        .clock_out(clock_request)
    );

    reg [5:0]  memory_request_q;
    reg        write_q;
    reg [7:0]  address_q;
    reg [63:0] data_q;
    reg        mask_low_q;
    reg        mask_high_q;
    reg        read_q;
    reg        read_machine_q;
    reg [1:0]  capture_q;

    always @(posedge clock) begin
        memory_request_q <= memory_request_next;
        read_machine_q <= read_machine;
    end

    always @(posedge clock_request) begin
        write_q <= write_request;
        address_q <= address_next;
        data_q <= data_next;
        mask_low_q <= mask_low_next;
        mask_high_q <= mask_high_next;
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_q <= 1'b0;
            capture_q <= 2'b00;
        end else begin
            read_q <= read_request;
            capture_q[0] <= read_q & ~read_machine_q;
            capture_q[1] <= read_q & read_machine_q;
        end
    end

    // SRAMS
    wire        access_allowed = ~hold & ~scan_enable & reset_n;
    wire [63:0] bit_mask = {{16{mask_high_q}}, {48{mask_low_q}}};
    // Bits 63:54 of the inductance words are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [383:0] data_out_flat;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar memory;
    generate
        for (memory = 0; memory < 6; memory = memory + 1) begin : gen_memory
            mme_sram_256x64 sram (
                .clock(clock),
                .memory_enable(memory_request_q[memory] & access_allowed),
                .write_enable(write_q),
                .read_enable(~write_q),
                .address(address_q),
                .data_in(data_q),
                .bit_mask(bit_mask),
                .data_out(data_out_flat[64*memory +: 64])
            );
        end
    endgenerate

    // CAPTURE BANKS, ONE PER MACHINE, LOADED ONE CYCLE AFTER THE READ
    genvar machine;
    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_bank
            wire clock_bank;

            mme_clkgate gate_bank (
                .clock_in(clock),
                .enable(capture_q[machine]),
                .test_enable(scan_enable),
                .clock_out(clock_bank)
            );

            reg [215:0] inductance_q;
            reg [127:0] shape_q;

            always @(posedge clock_bank) begin
                inductance_q <= {data_out_flat[245:192], data_out_flat[181:128], data_out_flat[117:64], data_out_flat[53:0]};
                shape_q <= data_out_flat[383:256];
            end

            assign inductance_flat[216*machine +: 216] = inductance_q;
            assign shape_flat[128*machine +: 128] = shape_q;
        end
    endgenerate

endmodule
