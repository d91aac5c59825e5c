// Receives the ingress stream, decodes its packets and issues voltage, parameter and table requests in stream order.
module mme_ingress (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_enable,
    input  wire [63:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,
    input  wire [1:0]   busy,
    input  wire [1:0]   accept_ok_six,
    input  wire [1:0]   accept_ok_nine,
    output wire [1:0]   open_voltage,
    output wire [323:0] voltage_flat,
    output wire [1:0]   accept_start,
    output wire         accept_nine,
    output wire [1:0]   accept_abort,
    output wire [1:0]   voltages_done,
    output wire [1:0]   stage_write,
    output wire [71:0]  stage_value,
    output wire [1:0]   latch,
    output wire         write_request,
    output wire [2:0]   write_select,
    output wire         write_machine,
    output wire [6:0]   write_row,
    output wire [53:0]  write_payload,
    output wire         write_half,
    output wire         read_request,
    output wire         read_machine
);

    // ENCODINGS
    localparam [1:0] PACKET_NONE = 2'd0;
    localparam [1:0] PACKET_VOLTAGE = 2'd1;
    localparam [1:0] PACKET_PARAMETER = 2'd2;
    localparam [1:0] PACKET_TABLE = 2'd3;
    localparam [3:0] TYPE_VOLTAGE_SIX = 4'd1;
    localparam [3:0] TYPE_VOLTAGE_NINE = 4'd2;
    localparam [3:0] TYPE_PARAMETER = 4'd3;
    localparam [3:0] TYPE_TABLE = 4'd4;

    // PORT AND INPUT REGISTERS
    reg        ready_q;
    reg        packet_open_q;
    reg        port_voltage_q;
    reg        port_machine_q;
    reg        input_valid_q;
    // The reserved field of the input register is checked at the port.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] input_data_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        input_last_q;
    reg        input_header_q;
    reg        input_good_q;
    reg        input_voltage_q;
    reg        input_nine_q;

    // DECODE STATE
    reg [1:0] packet_kind_q;
    reg       packet_nine_q;
    reg       packet_machine_q;
    reg [1:0] beat_index_q;
    reg [2:0] table_select_q;
    reg [6:0] table_row_q;
    reg       table_half_q;

    // DECODE OF THE BEAT IN THE INPUT REGISTER, THE HEADER FLAGS DECODED AT THE PORT
    wire       header = input_header_q;
    wire       header_good = input_good_q;
    wire       voltage_header = input_voltage_q;
    wire       header_machine = input_data_q[54];
    wire       type_parameter = input_data_q[63:60] == TYPE_PARAMETER;
    wire       type_table = input_data_q[63:60] == TYPE_TABLE;
    wire       in_voltage = packet_kind_q == PACKET_VOLTAGE;
    wire       in_parameter = packet_kind_q == PACKET_PARAMETER;
    wire       in_table = packet_kind_q == PACKET_TABLE;

    // EVERY BEAT IS DECODED ONE CYCLE AFTER IT IS TAKEN. A VOLTAGE HEADER IS TAKEN ONLY WHEN ITS
    // MACHINE IS IDLE OR HAS ONLY THE PACKET THAT THIS HEADER ENDS, SO IT NEVER WAITS HERE.
    wire       consume_header = input_valid_q & header;
    wire       consume_data = input_valid_q & ~header;

    // A HEADER WHERE A DATA BEAT IS DUE ENDS THE OPEN PACKET
    wire       abort_packet = consume_header & (packet_kind_q != PACKET_NONE);
    wire [1:0] abort_voltage;

    assign abort_voltage[0] = abort_packet & in_voltage & ~packet_machine_q;
    assign abort_voltage[1] = abort_packet & in_voltage & packet_machine_q;

    // PACKET EVENTS
    wire       start_voltage = consume_header & voltage_header;
    wire       start_parameter = consume_header & header_good & type_parameter;
    wire       start_table = consume_header & header_good & type_table;
    wire       data_voltage = consume_data & in_voltage;
    wire       data_parameter = consume_data & in_parameter;
    wire       data_table = consume_data & in_table;
    wire       at_last = beat_index_q == (packet_nine_q ? 2'd2 : 2'd1);
    wire       voltage_complete = data_voltage & at_last & input_last_q;
    wire       voltage_fault = data_voltage & (at_last ^ input_last_q);
    wire       parameter_complete = data_parameter & input_last_q;
    wire       shape_table = table_select_q[2];
    wire       table_fault = data_table & shape_table & ~table_half_q & input_last_q;
    wire       table_write = data_table & ~table_fault;
    wire       row_advance = table_write & (~shape_table | table_half_q);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            packet_kind_q <= PACKET_NONE;
            packet_nine_q <= 1'b0;
            packet_machine_q <= 1'b0;
            beat_index_q <= 2'd0;
            table_select_q <= 3'd0;
            table_row_q <= 7'd0;
            table_half_q <= 1'b0;
        end else if (consume_header) begin
            packet_machine_q <= header_machine;
            packet_nine_q <= input_nine_q;
            beat_index_q <= 2'd1;
            table_select_q <= input_data_q[2:0];
            table_row_q <= input_data_q[14:8];
            table_half_q <= 1'b0;
            if (voltage_header) begin
                packet_kind_q <= PACKET_VOLTAGE;
            end else if (start_parameter) begin
                packet_kind_q <= PACKET_PARAMETER;
            end else if (start_table) begin
                packet_kind_q <= PACKET_TABLE;
            end else begin
                packet_kind_q <= PACKET_NONE;
            end
        end else if (data_voltage | data_parameter) begin
            beat_index_q <= beat_index_q + 2'd1;
            if (data_parameter | at_last | input_last_q) begin
                packet_kind_q <= PACKET_NONE;
            end
        end else if (data_table) begin
            if (row_advance) begin
                table_row_q <= table_row_q + 7'd1;
            end
            if (table_write & shape_table) begin
                table_half_q <= ~table_half_q;
            end
            if (input_last_q) begin
                packet_kind_q <= PACKET_NONE;
            end
        end
    end

    // PORT HANDSHAKE. A VOLTAGE HEADER MAY BE TAKEN ONLY WHEN ITS STEP CAN BE ACCEPTED AT ONCE, SO
    // A BEAT THAT MAY BE A HEADER IS TAKEN BLIND ONLY WHEN EVERY VOLTAGE HEADER WOULD BE ACCEPTED;
    // OTHERWISE IT IS FIRST SEEN ON THE PORT AND TAKEN AT THE NEXT EDGE.
    wire handshake = s_axis_tvalid & ready_q;
    wire port_header = |s_axis_tdata[63:54];
    wire port_voltage = port_header & (s_axis_tdata[59:55] == 5'd0) & ((s_axis_tdata[63:60] == TYPE_VOLTAGE_SIX) | (s_axis_tdata[63:60] == TYPE_VOLTAGE_NINE)) & ~s_axis_tlast;
    wire port_nine = s_axis_tdata[63:60] == TYPE_VOLTAGE_NINE;
    wire port_machine = s_axis_tdata[54];
    wire port_accept = port_nine ? accept_ok_nine[port_machine] : accept_ok_six[port_machine];
    wire packet_open_next = handshake ? (~s_axis_tlast & (port_header | packet_open_q)) : packet_open_q;
    wire opens_voltage = handshake & port_voltage;
    wire all_accepted = (&accept_ok_six) & (&accept_ok_nine);
    wire other_idle = port_machine ? ~busy[0] : ~busy[1];
    wire blind_safe = opens_voltage ? other_idle : all_accepted;
    wire peek_ok = ~handshake & s_axis_tvalid & (~port_voltage | port_accept);
    wire ready_next = (packet_open_next & blind_safe) | peek_ok;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
            packet_open_q <= 1'b0;
            port_voltage_q <= 1'b0;
            port_machine_q <= 1'b0;
            input_valid_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
            packet_open_q <= packet_open_next;
            input_valid_q <= handshake;
            if (handshake & port_header) begin
                port_voltage_q <= port_voltage;
                port_machine_q <= port_machine;
            end
        end
    end

    // THE OPEN VOLTAGE PACKET, WHICH A HEADER WOULD END: ITS MACHINE COUNTS AS IDLE FOR ACCEPTANCE
    assign open_voltage[0] = packet_open_q & port_voltage_q & ~port_machine_q;
    assign open_voltage[1] = packet_open_q & port_voltage_q & port_machine_q;

    // HEADER DECODE OF THE PORT BEAT
    wire port_type_voltage = (s_axis_tdata[63:60] == TYPE_VOLTAGE_SIX) | (s_axis_tdata[63:60] == TYPE_VOLTAGE_NINE);
    wire port_type_parameter = s_axis_tdata[63:60] == TYPE_PARAMETER;
    wire port_type_table = s_axis_tdata[63:60] == TYPE_TABLE;
    wire port_select_valid = ~(s_axis_tdata[2] & s_axis_tdata[1]);
    wire port_good = port_header & (s_axis_tdata[59:55] == 5'd0) & ~s_axis_tlast & (port_type_voltage | port_type_parameter | (port_type_table & port_select_valid));

    always @(posedge clock) begin
        if (handshake) begin
            input_data_q <= s_axis_tdata;
            input_last_q <= s_axis_tlast;
            input_header_q <= port_header;
            input_good_q <= port_good;
            input_voltage_q <= port_voltage;
            input_nine_q <= port_nine;
        end
    end

    // VOLTAGE REGISTERS: THREE BEATS OF THREE VALUES PER MACHINE
    genvar machine;
    genvar beat;
    generate
        for (machine = 0; machine < 2; machine = machine + 1) begin : gen_machine
            for (beat = 0; beat < 3; beat = beat + 1) begin : gen_beat
                localparam [0:0] SELF = machine;
                localparam [1:0] BEAT = beat;

                wire header_write = start_voltage & (header_machine == SELF) & (BEAT == 2'd0);
                wire data_write = data_voltage & (packet_machine_q == SELF) & (beat_index_q == BEAT);
                wire clock_voltage;

                mme_clkgate gate_voltage (
                    .clock_in(clock),
                    .enable(header_write | data_write),
                    .test_enable(scan_enable),
                    .clock_out(clock_voltage)
                );

                reg [53:0] voltage_q;

                always @(posedge clock_voltage) begin
                    voltage_q <= input_data_q[53:0];
                end

                assign voltage_flat[18*(9*machine+3*beat) +: 54] = voltage_q;
            end
        end
    endgenerate

    // FIRST BEAT OF A PARAMETER PACKET, HELD UNTIL ITS LAST BEAT
    wire clock_stash;

    mme_clkgate gate_stash (
        .clock_in(clock),
        .enable(start_parameter),
        .test_enable(scan_enable),
        .clock_out(clock_stash)
    );

    reg [53:0] stash_q;

    always @(posedge clock_stash) begin
        stash_q <= input_data_q[53:0];
    end

    // OUTPUTS
    assign s_axis_tready = ready_q;
    assign accept_start[0] = start_voltage & ~header_machine;
    assign accept_start[1] = start_voltage & header_machine;
    assign accept_nine = input_nine_q;
    assign accept_abort[0] = abort_voltage[0] | (voltage_fault & ~packet_machine_q);
    assign accept_abort[1] = abort_voltage[1] | (voltage_fault & packet_machine_q);
    assign voltages_done[0] = voltage_complete & ~packet_machine_q;
    assign voltages_done[1] = voltage_complete & packet_machine_q;
    assign latch = voltages_done;
    assign stage_write[0] = parameter_complete & ~packet_machine_q;
    assign stage_write[1] = parameter_complete & packet_machine_q;
    assign stage_value = {input_data_q[17:0], stash_q};
    assign write_request = table_write;
    assign write_select = table_select_q;
    assign write_machine = packet_machine_q;
    assign write_row = table_row_q;
    assign write_payload = input_data_q[53:0];
    assign write_half = table_half_q;
    assign read_request = start_voltage;
    assign read_machine = header_machine;

endmodule
