// Checks in four-state simulation that no control output of mme is unknown after reset.
`timescale 1ns/10ps
module reset_x_tb;

  localparam real PERIOD = 7.3;
  localparam integer RESET_CYCLES = 5;
  localparam integer RUN_CYCLES = 300;

  // CLOCK AND QUIET INPUTS
  reg clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // rst_n starts low with no falling edge, so the first rising edge clears
  // the synchronizer and nothing is judged before the falling edge after it.
  reg rst_n = 1'b0;
  reg m_axis_tready = 1'b0;

  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [7:0]  scan_out;

  mme dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .tbase_step(1'b0),
    .tbase_hold(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // SAMPLING
  // Outputs are sampled at the falling edge, so a sample is what the next
  // rising edge sees. Rising edges are counted from the one that first
  // samples rst_n high, and the synchronized reset is released at edge 2.
  reg clocked = 1'b0;
  integer rising = 0;
  integer samples = 0;
  integer failures = 0;
  reg [11:0] seen = 12'd0;

  wire [11:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out,
                          ^(m_axis_tdata & {64{m_axis_tvalid}})};

  always @(posedge clk) begin
    clocked = 1'b1;
    if (rst_n) rising = rising + 1;
  end

  task fail(input [8*16-1:0] name);
    begin
      $display("FAIL %0s at %0.2f ns, %0d edges after rst_n rose", name, $realtime, rising);
      failures = failures + 1;
    end
  endtask

  always @(negedge clk) begin
    // In reset, up to and including the release edge
    if (clocked && rising < 2) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid");
    end

    // After the release
    if (rising >= 2) begin
      samples = samples + 1;
      seen = seen | (controls ^ controls);
      if (^s_axis_tready === 1'bx) fail("s_axis_tready");
      if (^m_axis_tvalid === 1'bx) fail("m_axis_tvalid");
      if (^m_axis_tlast === 1'bx) fail("m_axis_tlast");
      if (^scan_out === 1'bx) fail("scan_out");
      if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx) fail("m_axis_tdata");
    end
  end

  // RESET AND RUN
  initial begin
    if ($test$plusargs("egress_ready")) m_axis_tready = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait (rising == 2 + RUN_CYCLES);
    @(negedge clk);
    #1;

    // Once more over the whole window, in four-state
    if (seen !== 12'd0) begin
      $display("FAIL unknown bits over the window: %b", seen);
      failures = failures + 1;
    end
    if (samples < RUN_CYCLES) begin
      $display("FAIL only %0d samples after the release", samples);
      failures = failures + 1;
    end
    if (failures != 0) $fatal(1, "reset_x: FAIL, %0d unknown or wrong samples (m_axis_tready %b)", failures, m_axis_tready);
    $display("reset_x: PASS, %0d cycles after release with no unknown control output (m_axis_tready %b)", samples, m_axis_tready);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (RESET_CYCLES + RUN_CYCLES + 20));
    $fatal(1, "reset_x: FAIL, watchdog");
  end

endmodule
