// Shifts random bits through every scan chain of the stitched netlist.
`timescale 1ns/10ps
module scan_flush_tb;

  // SHIFT CLOCK
  localparam real PERIOD = 40.0;
  reg clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // ENGINE IN SHIFT
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;

  mme dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .tbase_step(1'b0),
    .tbase_hold(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "chains.vh"

  // The last SNAPSHOTS cycles also compare every flop with the bit that it
  // must hold, so that a break is placed to the flop with little chance of
  // a random match.
  localparam integer SNAPSHOTS = 16;
  localparam integer CYCLES = LONGEST + 64;
  localparam integer NAME_CHARS = 128;

  reg [7:0] shifted [0:CYCLES-1];
  integer cycle;
  integer chain;
  integer seed = 1;
  integer output_errors [0:7];
  integer first_output_error [0:7];
  integer first_break [0:7];
  reg [8*NAME_CHARS-1:0] break_name [0:7];
  integer failed_chains;

  task check_flop(input integer chain, input integer position, input value, input [8*NAME_CHARS-1:0] name);
    begin
      if (value !== shifted[cycle - position][chain] && position < first_break[chain]) begin
        first_break[chain] = position;
        break_name[chain] = name;
      end
    end
  endtask

  // SHIFT
  initial begin
    annotate_flops;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      output_errors[chain] = 0;
      first_output_error[chain] = -1;
      first_break[chain] = LONGEST;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      shifted[cycle] = $random(seed);
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = shifted[cycle];
      @(posedge clk);
      #(PERIOD / 4);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= chain_length(chain) - 1
            && scan_out[chain] !== shifted[cycle - chain_length(chain) + 1][chain]) begin
          if (output_errors[chain] == 0) begin
            first_output_error[chain] = cycle;
          end
          output_errors[chain] = output_errors[chain] + 1;
        end
      end
      if (cycle >= CYCLES - SNAPSHOTS) begin
        check_flops;
      end
    end

    // VERDICT
    failed_chains = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (output_errors[chain] == 0 && first_break[chain] == LONGEST) begin
        $display("PASS chain %0d: %0d flops, scan_out right on all %0d cycles", chain, chain_length(chain),
                 CYCLES - chain_length(chain) + 1);
      end else begin
        failed_chains = failed_chains + 1;
        $display("FAIL chain %0d: %0d flops, scan_out wrong on %0d of %0d cycles (first at cycle %0d)",
                 chain, chain_length(chain), output_errors[chain], CYCLES - chain_length(chain) + 1,
                 first_output_error[chain]);
        if (first_break[chain] < LONGEST) begin
          $display("FAIL chain %0d: first wrong flop at position %0d, %0s", chain, first_break[chain],
                   break_name[chain]);
        end
      end
    end
    if (failed_chains == 0) begin
      $display("scan flush: PASS, 8 chains");
    end else begin
      $display("scan flush: FAIL, %0d of 8 chains broken", failed_chains);
    end
    $finish;
  end

endmodule
