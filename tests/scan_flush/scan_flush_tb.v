// Shifts random bits through every scan chain of the stitched netlist.
`timescale 1ns/10ps
module scan_flush_tb;

  // SHIFT CLOCK
  localparam real PERIOD = 40.0;
  reg clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // FUNCTIONAL INPUTS
  // Shift has no hold check on the stream and time-base inputs, so every
  // one of them is inverted 10 ps to 1 ns after each rising edge and takes
  // a random value at a random later time in the same cycle. rst_n stays
  // high, because it clears the two reset synchronizer flops directly and
  // both are scan flops.
  localparam integer FUNCTIONAL_BITS = 69;
  localparam integer STEPS = 4000;  // 10 ps steps in a shift period
  localparam integer EARLY_STEPS = 100;
  reg [FUNCTIONAL_BITS-1:0] functional = {FUNCTIONAL_BITS{1'b0}};
  integer changes [0:FUNCTIONAL_BITS-1];
  integer early_toggles [0:FUNCTIONAL_BITS-1];
  integer earliest = STEPS;
  integer latest = 0;
  integer fewest_early;
  integer all_changes;
  integer bit_index;
  integer edges = 0;

  always @(posedge clk) edges = edges + 1;

  genvar toggled;
  generate
    for (toggled = 0; toggled < FUNCTIONAL_BITS; toggled = toggled + 1) begin : gen_toggle
      integer toggle_seed = 7919 * (toggled + 1);
      integer early;
      integer late;
      reg value;

      initial begin
        changes[toggled] = 0;
        early_toggles[toggled] = 0;
      end

      always @(posedge clk) begin
        early = $dist_uniform(toggle_seed, 1, EARLY_STEPS);
        late = $dist_uniform(toggle_seed, EARLY_STEPS + 1, STEPS - 1);
        value = $dist_uniform(toggle_seed, 0, 1);
        #(0.01 * early);
        functional[toggled] = ~functional[toggled];
        changes[toggled] = changes[toggled] + 1;
        early_toggles[toggled] = early_toggles[toggled] + 1;
        if (early < earliest) earliest = early;
        #(0.01 * (late - early));
        if (functional[toggled] !== value) begin
          functional[toggled] = value;
          changes[toggled] = changes[toggled] + 1;
          if (late > latest) latest = late;
        end
      end
    end
  endgenerate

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
    .s_axis_tdata(functional[63:0]),
    .s_axis_tvalid(functional[64]),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(functional[65]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(functional[66]),
    .m_axis_tlast(m_axis_tlast),
    .tbase_step(functional[67]),
    .tbase_hold(functional[68]),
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
    fewest_early = early_toggles[0];
    all_changes = 0;
    for (bit_index = 0; bit_index < FUNCTIONAL_BITS; bit_index = bit_index + 1) begin
      fewest_early = early_toggles[bit_index] < fewest_early ? early_toggles[bit_index] : fewest_early;
      all_changes = all_changes + changes[bit_index];
    end
    if (fewest_early == edges) begin
      $display("PASS inputs: %0d functional inputs toggled after each of %0d rising edges, %0d changes, from %0.2f to %0.2f ns after the edge",
               FUNCTIONAL_BITS, fewest_early, all_changes, 0.01 * earliest, 0.01 * latest);
    end else begin
      $display("FAIL inputs: a functional input toggled after only %0d of %0d rising edges", fewest_early, edges);
    end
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
    if (failed_chains != 0) begin
      $display("scan flush: FAIL, %0d of 8 chains broken", failed_chains);
    end else if (fewest_early != edges) begin
      $display("scan flush: FAIL, the functional inputs did not toggle in every cycle");
    end else begin
      $display("scan flush: PASS, 8 chains with toggling functional inputs");
    end
    $finish;
  end

endmodule
