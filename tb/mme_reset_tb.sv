// Reset testbench of the machine-model engine.
module mme_reset_tb;

  // LIMITS
  localparam int INPUT_WORDS = 65536;
  localparam int OUTPUT_WORDS = 32768;
  localparam int POWER_UP = 3;
  localparam int CLOSED_EDGES = 3;    // edges after rst_n rises with both handshakes low
  localparam int STALL_CYCLES = 20000;
  localparam int TAIL_CYCLES = 300;
  localparam int GROUPS = 4;
  localparam int OFFSETS = 256;

  // RUN SETTINGS
  string case_name = "reset_start";
  string case_dir = "tests/cases";
  int seed = 1;
  int gap_percent = 0;
  int backpressure_percent = 0;
  int first_strobe_edge = 3;
  real period_ns = 7.3;

  // DESIGN
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  logic tbase_step = 1'b0;
  logic tbase_hold = 1'b0;
  wire [7:0] scan_out;

  mme dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .tbase_step(tbase_step),
    .tbase_hold(tbase_hold),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CASE FILES
  logic [71:0] stimulus [INPUT_WORDS];
  logic [71:0] expected [OUTPUT_WORDS];
  int in_word = 0;
  int out_word = 0;

  // CYCLE STATE
  longint cycle = 0;                  // rising edges passed, counted at each falling edge
  longint progress_cycle = 0;
  bit frozen_last = 1'b0;             // the edge just passed was held
  bit frozen_coming = 1'b0;           // the coming edge is held
  int unsigned random_state = 1;
  event never;

  // SAMPLES OF THE COMING EDGE
  bit seen_rst = 1'b1;
  bit seen_hold = 1'b0;
  bit seen_in_valid = 1'b0;
  bit seen_in_ready = 1'b0;
  logic [63:0] seen_in_data = '0;
  bit seen_out_valid = 1'b0;
  bit seen_out_ready = 1'b0;
  bit seen_out_last = 1'b0;
  logic [63:0] seen_out_data = '0;
  bit seen_step = 1'b0;

  // RESET STATE
  bit judged = 1'b0;                  // the first reset has fallen
  bit armed = 1'b0;                   // a reset word waits for its delay
  bit active = 1'b0;                  // rst_n is low
  logic [63:0] reset_word = '0;
  int low_edges = 0;
  int release_count = CLOSED_EDGES + 1;
  longint base_edge = POWER_UP;       // later of the last acceptance and the last reopening
  bit wait_beat = 1'b0;               // the offered beat must not transfer before the reset
  bit reset_strobes = 1'b0;
  int hold_pattern = 0;
  bit hold_touched = 1'b0;
  bit first_access = 1'b0;

  // STIMULUS STATE
  bit offered = 1'b0;
  bit gap_drawn = 1'b0;
  int gap_left = 0;
  bit no_gap = 1'b1;
  bit idle_started = 1'b0;
  int idle_left = 0;
  bit strobe_pending = 1'b0;
  bit strobe_driven = 1'b0;
  int egress_mode = 0;
  bit input_done = 1'b0;
  bit finishing = 1'b0;
  longint last_volt_edge = 0;
  longint last_egress_edge = 0;
  bit egress_open = 1'b0;

  // SWEEP RECORD
  int latency [GROUPS];
  bit covered [GROUPS][OFFSETS];
  bit swept [GROUPS];

  // COUNTS
  int resets = 0;
  int shortest_reset = 0;
  int longest_reset = 0;
  int closed_samples = 0;
  int first_accesses = 0;
  int held_resets = 0;
  int strobed_resets = 0;
  int waiting_resets = 0;
  int offered_resets = 0;
  int sweep_points = 0;
  int beats_in = 0;
  int beats_out = 0;
  int strobes = 0;

  // FAILURE
  task automatic fail(string reason);
    $display("BENCH FAIL: %s (case %s, seed %0d, cycle %0d, reset %0d, input word %0d, output word %0d)",
             reason, case_name, seed, cycle, resets, in_word, out_word);
    $finish;
    @(never);
  endtask

  // GENERATOR
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic logic [7:0] input_op();
    return stimulus[in_word][71:64];
  endfunction

  function automatic logic [7:0] output_op();
    return expected[out_word][71:64];
  endfunction

  // CASE LOADING
  task automatic load_case();
    string in_path = {case_dir, "/", case_name, ".in.hex"};
    string out_path = {case_dir, "/", case_name, ".out.hex"};
    bit ended = 1'b0;
    logic [7:0] op;
    for (int i = 0; i < INPUT_WORDS; i++)
      stimulus[i] = '0;
    for (int i = 0; i < OUTPUT_WORDS; i++)
      expected[i] = '0;
    $readmemh(in_path, stimulus);
    $readmemh(out_path, expected);
    for (int i = 0; i < INPUT_WORDS && !ended; i++) begin
      op = stimulus[i][71:64];
      ended = op == 8'hff;
      if (!(op inside {8'h01, 8'h03, 8'h10, 8'h21, 8'h30, 8'h41, 8'h42, 8'h50, 8'hff}))
        fail($sformatf("%s word %0d has opcode %02h", in_path, i, op));
      if (op == 8'h21 && stimulus[i][15:0] < 2)
        fail($sformatf("%s word %0d asks for a reset of %0d cycles", in_path, i, stimulus[i][15:0]));
    end
    if (!ended)
      fail($sformatf("%s has no end word", in_path));
    ended = 1'b0;
    for (int i = 0; i < OUTPUT_WORDS && !ended; i++) begin
      op = expected[i][71:64];
      ended = op == 8'hff;
      if (!(op inside {8'h01, 8'h03, 8'h20, 8'hff}))
        fail($sformatf("%s word %0d has opcode %02h", out_path, i, op));
    end
    if (!ended)
      fail($sformatf("%s has no end word", out_path));
    if (stimulus[0][71:64] != 8'h21)
      fail("the case does not start with a reset");
  endtask

  // TRANSFERS
  task automatic accept_ingress();
    if (wait_beat)
      fail($sformatf("input word %0d was accepted while the case has it wait for a step of the same machine", in_word));
    if (seen_in_data[63:54] != 0 && seen_in_data[63:60] inside {4'd1, 4'd2})
      last_volt_edge = cycle;
    beats_in++;
    in_word++;
    offered = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    gap_drawn = 1'b0;
    base_edge = cycle;
    progress_cycle = cycle;
  endtask

  task automatic accept_egress();
    logic [64:0] got = {seen_out_last, seen_out_data};
    logic [64:0] want;
    string place = "the output file has ended";
    if (output_op() == 8'h20)
      place = "the output file expects a reset";
    if (!(output_op() inside {8'h01, 8'h03}))
      fail($sformatf("egress beat %0d (%h tlast %0d) arrived where %s", beats_out, seen_out_data, seen_out_last, place));
    want = {output_op() == 8'h03, expected[out_word][63:0]};
    if (got != want) begin
      $display("mismatch at egress beat %0d (output file word %0d): expected %h tlast %0d, got %h tlast %0d",
               beats_out, out_word, want[63:0], want[64], got[63:0], got[64]);
      fail($sformatf("egress beat %0d differs from the output file", beats_out));
    end
    beats_out++;
    out_word++;
    egress_open = !seen_out_last;
    last_egress_edge = cycle;
    progress_cycle = cycle;
  endtask

  task automatic observe();
    if (!judged || frozen_last || !seen_rst)
      return;
    if (seen_step && strobe_driven) begin
      strobes++;
      strobe_pending = 1'b0;
      strobe_driven = 1'b0;
      tbase_step = 1'b0;
    end
    if (seen_in_valid && seen_in_ready)
      accept_ingress();
    if (seen_out_valid && seen_out_ready)
      accept_egress();
  endtask

  // RESET
  // Expected packets that had not fully arrived when rst_n fell are dropped,
  // up to the marker that the model wrote for this reset.
  task automatic skip_to_marker();
    while (output_op() != 8'h20) begin
      if (output_op() == 8'hff)
        fail("the output file has no marker for this reset");
      out_word++;
    end
    out_word++;
  endtask

  task automatic fall();
    int group = int'(reset_word[51:48]);
    int offset = int'(reset_word[47:40]);
    int measured = int'(cycle - last_volt_edge);
    if (!judged)
      $display("mme_reset_tb: start state before the first reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tdata %h",
               seen_in_ready, seen_out_valid, seen_out_data);
    if (reset_word[36]) begin
      if (measured != offset)
        fail($sformatf("sweep reset of group %0d falls at offset %0d after the voltage header, the case asks for %0d",
                       group, measured, offset));
      if (group >= GROUPS || offset >= OFFSETS)
        fail($sformatf("sweep group %0d offset %0d is out of range", group, offset));
      covered[group][offset] = 1'b1;
      swept[group] = 1'b1;
      sweep_points++;
    end
    judged = 1'b1;
    armed = 1'b0;
    active = 1'b1;
    rst_n = 1'b0;
    low_edges = 0;
    resets++;
    if (resets == 1 || int'(reset_word[15:0]) < shortest_reset)
      shortest_reset = int'(reset_word[15:0]);
    if (int'(reset_word[15:0]) > longest_reset)
      longest_reset = int'(reset_word[15:0]);
    skip_to_marker();
    egress_open = 1'b0;
    wait_beat = 1'b0;
    if (!reset_word[38] && !reset_word[32]) begin
      offered = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    reset_strobes = reset_word[33];
    tbase_step = reset_strobes;
    hold_pattern = int'(reset_word[35:34]);
    hold_touched = hold_pattern != 0;
    held_resets += hold_touched;
    strobed_resets += reset_strobes;
    offered_resets += reset_word[38] || reset_word[32];
    progress_cycle = cycle;
  endtask

  task automatic reset_sequence();
    if (active && !seen_rst)
      low_edges++;
    if (!active && seen_rst && release_count <= CLOSED_EDGES)
      release_count++;
    if (active && low_edges == int'(reset_word[15:0])) begin
      active = 1'b0;
      rst_n = 1'b1;
      release_count = 0;
      base_edge = cycle + CLOSED_EDGES;
      no_gap = 1'b1;
      first_access = hold_pattern inside {0, 2};
      progress_cycle = cycle;
    end
  endtask

  // A reset word waits for its delay, which runs from the later of the
  // last acceptance and the third edge after the last release. Strobes
  // of a reset go high on the edge before the fall, on every edge in reset
  // and on the two edges after rst_n rises, and are not counted.
  task automatic drive_reset();
    longint fall_edge = base_edge + longint'(reset_word[31:16]);
    bit closed;
    if (armed) begin
      if (reset_word[32]) begin
        offer_next_beat("has a waiting beat");
        wait_beat = 1'b1;
      end
      if (reset_word[33] && !strobe_pending && cycle + 1 == fall_edge)
        tbase_step = 1'b1;
      if (cycle >= fall_edge && !strobe_pending)
        fall();
    end
    closed = active || release_count < CLOSED_EDGES;
    if (reset_strobes && (active || release_count < 2))
      tbase_step = 1'b1;
    else if (reset_strobes && release_count == 2 && !strobe_driven)
      tbase_step = 1'b0;
    else if (!armed && !strobe_driven)
      tbase_step = 1'b0;
    case (closed ? hold_pattern : 0)
      1: tbase_hold = 1'b1;
      2: tbase_hold = active;
      3: tbase_hold = !active;
      default: tbase_hold = armed && reset_word[35:34] == 2 && cycle + 2 >= fall_edge;
    endcase
    if (closed && (reset_word[38] || reset_word[32]))
      offer_next_beat("offers a beat in reset");
  endtask

  // STIMULUS
  task automatic drive_egress_ready();
    if (finishing || egress_mode == 2 || (egress_mode == 0 && backpressure_percent == 0))
      m_axis_tready = 1'b1;
    else if (egress_mode == 1)
      m_axis_tready = 1'b0;
    else
      m_axis_tready = !chance(backpressure_percent);
  endtask

  task automatic offer_beat();
    s_axis_tdata = stimulus[in_word][63:0];
    s_axis_tlast = input_op() == 8'h03;
    s_axis_tvalid = 1'b1;
    offered = 1'b1;
  endtask

  task automatic offer_next_beat(string reason);
    if (!(input_op() inside {8'h01, 8'h03}))
      fail($sformatf("the word after a reset that %s is not a beat", reason));
    if (!offered)
      offer_beat();
  endtask

  task automatic drive_stimulus();
    logic [7:0] op;
    logic [63:0] argument;

    if (armed || active)
      return;

    forever begin
      op = input_op();
      argument = stimulus[in_word][63:0];
      case (op)
        8'h01, 8'h03: begin
          if (offered)
            return;
          if (!gap_drawn) begin
            gap_left = 0;
            if (!no_gap && gap_percent > 0)
              while (gap_left < 16 && chance(gap_percent))
                gap_left++;
            gap_drawn = 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            progress_cycle = cycle;
            return;
          end
          no_gap = 1'b0;
          offer_beat();
          return;
        end
        8'h10: begin
          if (strobe_pending)
            return;
          strobe_pending = 1'b1;
          in_word++;
        end
        8'h21: begin
          reset_word = argument;
          armed = 1'b1;
          in_word++;
          waiting_resets += argument[32];
          drive_reset();
          return;
        end
        8'h30: begin
          if (!idle_started) begin
            idle_left = int'(argument[31:0]);
            idle_started = 1'b1;
          end
          if (idle_left > 0) begin
            idle_left--;
            progress_cycle = cycle;
            return;
          end
          idle_started = 1'b0;
          in_word++;
        end
        8'h41: begin
          if (out_word < int'(argument[31:0]) || egress_open)
            return;
          in_word++;
          progress_cycle = cycle;
        end
        8'h42: begin
          if (argument >= GROUPS)
            fail($sformatf("latency record of group %0d", argument));
          latency[argument] = int'(last_egress_edge - last_volt_edge);
          $display("mme_reset_tb: group %0d, lone step from header to last result beat %0d edges",
                   argument, latency[argument]);
          in_word++;
        end
        8'h50: begin
          egress_mode = int'(argument[1:0]);
          in_word++;
        end
        default: begin
          input_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // A pending strobe goes to the first edge that the interface counts after
  // a release, and to the next edge otherwise.
  task automatic drive_strobe();
    if (!strobe_pending || strobe_driven || active || release_count + 1 < first_strobe_edge)
      return;
    tbase_step = 1'b1;
    strobe_driven = 1'b1;
  endtask

  // CHECKS AND SAMPLES
  task automatic sample();
    bit closed = active || release_count < CLOSED_EDGES;
    if (judged && closed) begin
      closed_samples++;
      if (s_axis_tready)
        fail($sformatf("s_axis_tready is high at %s", active ? $sformatf("low edge %0d of rst_n", low_edges + 1)
                                                                 : $sformatf("edge %0d after rst_n rose", release_count + 1)));
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid is high at %s", active ? $sformatf("low edge %0d of rst_n", low_edges + 1)
                                                                 : $sformatf("edge %0d after rst_n rose", release_count + 1)));
    end

    // The beat offered in the first cycle after a reset must transfer at
    // the third edge after rst_n rises, unless hold touched the reset.
    if (judged && !active && release_count == CLOSED_EDGES && first_access) begin
      first_access = 1'b0;
      if (s_axis_tvalid) begin
        first_accesses++;
        if (!s_axis_tready)
          fail($sformatf("s_axis_tready is low at edge %0d after rst_n rose, with input word %0d offered since the first cycle",
                         CLOSED_EDGES + 1, in_word));
      end
    end

    seen_rst = rst_n;
    seen_hold = tbase_hold;
    seen_in_valid = s_axis_tvalid;
    seen_in_ready = s_axis_tready;
    seen_in_data = s_axis_tdata;
    seen_out_valid = m_axis_tvalid;
    seen_out_ready = m_axis_tready;
    seen_out_last = m_axis_tlast;
    seen_out_data = m_axis_tdata;
    seen_step = tbase_step;
  endtask

  // ONE CYCLE
  // Inputs are driven at the falling edge and the outputs sampled a quarter
  // period later, after an asynchronous reset has cleared them.
  task automatic cycle_step();
    @(negedge clk);
    cycle++;
    frozen_last = frozen_coming;
    frozen_coming = seen_hold;

    observe();
    reset_sequence();
    drive_reset();
    if (!active && (!frozen_last || release_count < CLOSED_EDGES)) begin
      drive_egress_ready();
      drive_stimulus();
      drive_strobe();
    end
    #(period_ns * 0.25 * 1ns);
    sample();

    if (finishing)
      progress_cycle = cycle;
    if (cycle - progress_cycle > STALL_CYCLES)
      fail($sformatf("no progress for %0d cycles", STALL_CYCLES));
  endtask

  // END OF CASE
  task automatic check_sweep();
    for (int group = 0; group < GROUPS; group++) begin
      if (!swept[group])
        continue;
      if (latency[group] <= 0)
        fail($sformatf("sweep group %0d has no latency record", group));
      for (int offset = 0; offset <= latency[group]; offset++)
        if (!covered[group][offset])
          fail($sformatf("sweep group %0d has no reset at offset %0d, its step ends at offset %0d",
                         group, offset, latency[group]));
      $display("mme_reset_tb: sweep group %0d (machine %0d, %0d phases), offsets 0 to %0d of the step covered",
               group, group / 2, group % 2 ? 9 : 6, latency[group]);
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("bp=%d", backpressure_percent));
    void'($value$plusargs("first_strobe_edge=%d", first_strobe_edge));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    for (int group = 0; group < GROUPS; group++) begin
      latency[group] = 0;
      swept[group] = 1'b0;
      for (int offset = 0; offset < OFFSETS; offset++)
        covered[group][offset] = 1'b0;
    end
    load_case();

    fork
      forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    join_none

    // The start state is random, so rst_n falls only after the
    // synchronizer has seen a few edges. Nothing is judged before the fall.
    while (!(input_done && !armed && !active && release_count >= CLOSED_EDGES && !strobe_pending
             && output_op() == 8'hff && !egress_open))
      cycle_step();

    // no beat may follow the last expected one
    finishing = 1'b1;
    repeat (TAIL_CYCLES)
      cycle_step();
    check_sweep();
    $display("mme_reset_tb: case %s, seed %0d: %0d cycles, %0d resets of %0d to %0d cycles, of which %0d sweep points, %0d with strobes, %0d under hold, %0d with a waiting beat, %0d with a beat offered in reset",
             case_name, seed, cycle, resets, shortest_reset, longest_reset, sweep_points, strobed_resets, held_resets, waiting_resets, offered_resets);
    $display("mme_reset_tb: %0d closed-port samples, %0d first-cycle accesses, %0d beats in, %0d beats out, %0d strobes counted",
             closed_samples, first_accesses, beats_in, beats_out, strobes);
    $display("BENCH PASS");
    $finish;
  end

endmodule
