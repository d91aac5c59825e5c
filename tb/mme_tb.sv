// Self-checking top-level testbench of the machine-model engine.
module mme_tb;

  // LIMITS
  localparam int INPUT_WORDS = 262144;
  localparam int OUTPUT_WORDS = 262144;
  localparam int RESULT_RECORDS = 65536;
  localparam int STEP_QUEUE = 8;
  localparam int STALL_CYCLES = 20000;
  localparam int LATENCY_MAX = 58;
  localparam real STEP9_MAX = 48.0;
  localparam real STEP6_MAX = 24.0;
  localparam int STEP_PERIOD = 137;
  localparam int RESET_DELAY = 4;
  localparam int POWER_UP = 3;
  localparam int PASS_RESET = 4;
  localparam int QUIET_CYCLES = 4;
  localparam int TAIL_CYCLES = 300;
  localparam int STROBE_PERCENT = 20;

  // RUN SETTINGS
  string case_name = "workload";
  int seed = 1;
  int gap_percent = 0;
  int backpressure_percent = 0;
  int hold_percent = 0;
  int paced = 0;
  int figures = 0;
  int short_reset = 0;
  real period_ns = 7.3;
  int passes = 1;

  // DESIGN
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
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
  int stimulus_words = 0;
  int expected_words = 0;
  longint budget = 0;

  // RANDOM SOURCES
  // Stimulus and hold draw from separate generators, so the held pass
  // makes the same stimulus choices as the unheld one in virtual cycles.
  int unsigned stimulus_state = 1;
  int unsigned hold_state = 1;

  // CYCLE STATE
  longint cycle = 0;                  // negedges since time zero
  int virtual_cycle = 0;                     // unfrozen edges since the pass began
  bit frozen_last = 1'b0;             // the edge just passed was frozen
  bit frozen_coming = 1'b0;           // the coming edge is frozen
  longint progress_cycle = 0;
  event never;

  // SAMPLES OF THE COMING EDGE
  bit seen_rst = 1'b0;
  bit seen_in_valid = 1'b0;
  bit seen_in_ready = 1'b0;
  bit seen_in_last = 1'b0;
  logic [63:0] seen_in_data = '0;
  bit seen_out_valid = 1'b0;
  bit seen_out_ready = 1'b0;
  bit seen_out_last = 1'b0;
  logic [63:0] seen_out_data = '0;
  bit seen_step = 1'b0;
  bit egress_moved = 1'b0;

  // RESET STATE
  int reset_left = PASS_RESET;
  int reset_age = 0;
  int release_age = 0;
  bit pass_reset = 1'b1;
  bit pass_reset_request = 1'b0;
  int resets = 0;

  // STIMULUS STATE
  int pass = 0;
  int in_word = 0;
  bit gap_drawn = 1'b0;
  int gap_left = 0;
  bit idle_started = 1'b0;
  int idle_left = 0;
  int strobes_pending = 0;
  bit input_done = 1'b0;
  bit finishing = 1'b0;
  int last_accept_cycle = 0;
  int last_strobe_cycle = -1;
  int paced_strobe_cycle = -1;
  int backpressure_left = 0;
  int hold_left = 0;

  // INGRESS PACKET TRACKING
  bit packet_open = 1'b0;
  int packet_type = 0;
  int packet_machine = 0;
  int packet_beats = 0;
  int packet_first_cycle = 0;
  int packet_strobe_cycle = -1;

  // EGRESS STATE
  int out_word = 0;
  bit egress_open = 1'b0;
  int egress_machine = 0;
  int results_since_reset = 0;
  int volts_since_reset = 0;
  int worst_latency = 0;
  int worst_paced = 0;

  // STEPS IN FLIGHT, PER MACHINE
  int queue_first [2][STEP_QUEUE];
  int queue_strobe [2][STEP_QUEUE];
  int queue_phases [2][STEP_QUEUE];
  int queue_head [2];
  int queue_count [2];

  // RESULT HEADERS FOR THE FIGURES
  int result_cycle [RESULT_RECORDS];
  int result_type [RESULT_RECORDS];
  int result_machine [RESULT_RECORDS];
  int results = 0;

  // FIRST PASS RECORD
  int beats_in = 0;
  int beats_out = 0;
  int strobes = 0;
  int first_beats_in = 0;
  int first_beats_out = 0;
  int first_strobes = 0;
  int first_in_cycle [INPUT_WORDS];
  int first_out_cycle [OUTPUT_WORDS];
  logic [64:0] first_out_beat [OUTPUT_WORDS];
  int first_strobe_cycle [INPUT_WORDS];

  // HOLD COVERAGE
  int held_edges = 0;
  int held_in_packet = 0;
  int held_in_step = 0;
  int held_on_strobe = 0;
  int held_out_packet = 0;

  // FAILURE
  task automatic fail(string reason);
    $display("BENCH FAIL: %s (case %s, seed %0d, pass %0d, cycle %0d, virtual cycle %0d)",
             reason, case_name, seed, pass + 1, cycle, virtual_cycle);
    $finish;
    @(never);
  endtask

  // GENERATORS
  function automatic int unsigned stimulus_draw();
    stimulus_state = stimulus_state ^ (stimulus_state << 13);
    stimulus_state = stimulus_state ^ (stimulus_state >> 17);
    stimulus_state = stimulus_state ^ (stimulus_state << 5);
    return stimulus_state;
  endfunction

  function automatic bit chance(int percent, int scale = 100);
    return (stimulus_draw() % scale) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(stimulus_draw() % (high - low + 1));
  endfunction

  function automatic int unsigned hold_draw();
    hold_state = hold_state ^ (hold_state << 13);
    hold_state = hold_state ^ (hold_state >> 17);
    hold_state = hold_state ^ (hold_state << 5);
    return hold_state;
  endfunction

  function automatic int unsigned seeded(int unsigned salt);
    int unsigned state = salt ^ (int'(seed) * 32'h85eb_ca6b);
    return state == 0 ? 32'h1 : state;
  endfunction

  // Gaps are geometric, with an occasional long pause that lets the
  // engine run empty.
  function automatic int draw_gap();
    int length = 0;
    if (gap_percent == 0)
      return 0;
    if (chance(gap_percent, 2000))
      return between(10, 150);
    while (length < 16 && chance(gap_percent))
      length++;
    return length;
  endfunction

  function automatic logic [7:0] input_op();
    return stimulus[in_word][71:64];
  endfunction

  function automatic logic [7:0] output_op();
    return expected[out_word][71:64];
  endfunction

  // CASE LOADING
  task automatic load_case();
    string in_path;
    string out_path;
    int idle_sum = 0;
    int reset_sum = 0;
    int in_beats = 0;
    int out_beats = 0;
    logic [7:0] op;

    in_path = {"tests/cases/", case_name, ".in.hex"};
    out_path = {"tests/cases/", case_name, ".out.hex"};
    for (int i = 0; i < INPUT_WORDS; i++)
      stimulus[i] = '0;
    for (int i = 0; i < OUTPUT_WORDS; i++)
      expected[i] = '0;
    $readmemh(in_path, stimulus);
    $readmemh(out_path, expected);

    stimulus_words = -1;
    for (int i = 0; i < INPUT_WORDS && stimulus_words < 0; i++) begin
      op = stimulus[i][71:64];
      if (op == 8'hff)
        stimulus_words = i + 1;
      else if (!(op inside {8'h01, 8'h03, 8'h10, 8'h20, 8'h30, 8'h40}))
        fail($sformatf("%s word %0d has opcode %02h", in_path, i, op));
      if (op == 8'h20 && stimulus[i][63:0] < 2)
        fail($sformatf("%s word %0d asks for a reset of %0d cycles", in_path, i, stimulus[i][63:0]));
      if (op == 8'h01 || op == 8'h03)
        in_beats++;
      if (op == 8'h30)
        idle_sum += int'(stimulus[i][31:0]);
      if (op == 8'h20)
        reset_sum += int'(stimulus[i][31:0]);
    end
    if (stimulus_words < 0)
      fail($sformatf("%s has no end word", in_path));

    expected_words = -1;
    for (int i = 0; i < OUTPUT_WORDS && expected_words < 0; i++) begin
      op = expected[i][71:64];
      if (op == 8'hff)
        expected_words = i + 1;
      else if (!(op inside {8'h01, 8'h03, 8'h20}))
        fail($sformatf("%s word %0d has opcode %02h", out_path, i, op));
      if (op == 8'h01 || op == 8'h03)
        out_beats++;
    end
    if (expected_words < 0)
      fail($sformatf("%s has no end word", out_path));

    budget = longint'(passes) * (STALL_CYCLES + 100 * (in_beats + out_beats) + 2 * idle_sum + 2 * reset_sum);
    $display("mme_tb: case %s, %0d ingress beats, %0d egress beats, seed %0d, gap %0d%%, bp %0d%%, hold %0d%%, paced %0d",
             case_name, in_beats, out_beats, seed, gap_percent, backpressure_percent, hold_percent, paced);
  endtask

  // PASS START
  task automatic begin_pass();
    stimulus_state = seeded(32'h9e37_79b9);
    virtual_cycle = 0;
    in_word = 0;
    gap_drawn = 1'b1;
    gap_left = 0;
    idle_started = 1'b0;
    strobes_pending = 0;
    input_done = 1'b0;
    finishing = 1'b0;
    last_accept_cycle = 0;
    last_strobe_cycle = -1;
    paced_strobe_cycle = -1;
    backpressure_left = 0;
    out_word = 0;
    results = 0;
    worst_latency = 0;
    worst_paced = 0;
    beats_in = 0;
    beats_out = 0;
    strobes = 0;
    resets = 0;
    held_edges = 0;
    held_in_packet = 0;
    held_in_step = 0;
    held_on_strobe = 0;
    held_out_packet = 0;
    pass_reset = 1'b0;
  endtask

  // RESET
  task automatic start_reset(int length);
    rst_n = 1'b0;
    reset_left = length;
    reset_age = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    tbase_step = 1'b0;
    tbase_hold = 1'b0;
    hold_left = 0;
    m_axis_tready = 1'b1;
    backpressure_left = 0;
    packet_open = 1'b0;
    egress_open = 1'b0;
    results_since_reset = 0;
    volts_since_reset = 0;
    queue_count[0] = 0;
    queue_count[1] = 0;
    progress_cycle = cycle;
  endtask

  // Expected packets that had not fully arrived when the reset asserted
  // are dropped, up to the marker that the model wrote for this reset.
  task automatic skip_to_marker();
    while (output_op() != 8'h20) begin
      if (output_op() == 8'hff)
        fail($sformatf("reset %0d of the input has no marker in the output file", resets));
      out_word++;
    end
    out_word++;
  endtask

  task automatic reset_sequence();
    if (rst_n) begin
      release_age++;
      return;
    end
    reset_age++;
    progress_cycle = cycle;

    // A reset that starts on a held edge is stretched by that edge, so it
    // spans the same virtual cycles in the held and the unheld pass.
    if (reset_left > 0 && !frozen_last)
      reset_left--;
    if (reset_left == 0) begin
      rst_n = 1'b1;
      release_age = 0;
      if (pass_reset)
        begin_pass();

      // offer the next beat in the first cycle after the reset ends
      gap_drawn = 1'b1;
      gap_left = 0;
    end
  endtask

  // STEP QUEUES
  task automatic push_step(int machine, int phases, int first_cycle, int strobe_cycle);
    int slot;
    if (queue_count[machine] == STEP_QUEUE)
      fail($sformatf("machine %0d has %0d voltage packets accepted without a result", machine, STEP_QUEUE));
    slot = (queue_head[machine] + queue_count[machine]) % STEP_QUEUE;
    queue_first[machine][slot] = first_cycle;
    queue_strobe[machine][slot] = strobe_cycle;
    queue_phases[machine][slot] = phases;
    queue_count[machine]++;
    volts_since_reset++;
  endtask

  // INGRESS
  // The bench decodes the accepted stream as the engine must, so that it
  // knows which voltage packets start a step.
  task automatic track_ingress(logic [63:0] data, bit last, int accept_cycle);
    int kind;
    if (data[63:54] != 0) begin
      kind = int'(data[63:60]);
      packet_open = data[59:55] == 0 && kind inside {1, 2, 3, 4} && !(kind == 4 && data[2:0] > 5) && !last;
      packet_type = kind;
      packet_machine = int'(data[54]);
      packet_beats = 1;
      packet_first_cycle = accept_cycle;
      packet_strobe_cycle = last_strobe_cycle;
      return;
    end
    if (!packet_open)
      return;
    packet_beats++;
    if (packet_type == 4) begin
      if (last)
        packet_open = 1'b0;
      return;
    end
    if (packet_beats == (packet_type == 2 ? 3 : 2)) begin
      packet_open = 1'b0;
      if (last && packet_type != 3)
        push_step(packet_machine, packet_type == 2 ? 9 : 6, packet_first_cycle, packet_strobe_cycle);
    end else if (last) begin
      packet_open = 1'b0;
    end
  endtask

  task automatic accept_ingress();
    if (pass > 0) begin
      if (beats_in >= first_beats_in)
        fail($sformatf("ingress beat %0d was accepted in the held pass but not in the first", beats_in));
      if (first_in_cycle[beats_in] != virtual_cycle)
        fail($sformatf("ingress beat %0d accepted at virtual cycle %0d, in the unheld pass at %0d",
                       beats_in, virtual_cycle, first_in_cycle[beats_in]));
    end else begin
      first_in_cycle[beats_in] = virtual_cycle;
    end
    beats_in++;
    track_ingress(seen_in_data, seen_in_last, virtual_cycle);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    in_word++;
    gap_drawn = 1'b0;
    last_accept_cycle = virtual_cycle;
    progress_cycle = cycle;
  endtask

  task automatic count_strobe();
    if (pass > 0) begin
      if (strobes >= first_strobes || first_strobe_cycle[strobes] != virtual_cycle)
        fail($sformatf("strobe %0d counted at virtual cycle %0d, in the unheld pass at %0d",
                       strobes, virtual_cycle, first_strobe_cycle[strobes]));
    end else begin
      first_strobe_cycle[strobes] = virtual_cycle;
    end
    strobes++;
    last_strobe_cycle = virtual_cycle;
  endtask

  // EGRESS
  task automatic finish_result();
    int machine = egress_machine;
    int slot = queue_head[machine];
    int latency = virtual_cycle - queue_first[machine][slot];
    int since_strobe = virtual_cycle - queue_strobe[machine][slot];

    queue_head[machine] = (slot + 1) % STEP_QUEUE;
    queue_count[machine]--;
    results_since_reset++;
    if (latency > worst_latency)
      worst_latency = latency;
    // Latency is bounded only when the bench never stalls a packet.
    if ((figures || (gap_percent == 0 && backpressure_percent == 0)) && latency > LATENCY_MAX)
      fail($sformatf("result %0d of machine %0d took %0d cycles, over %0d", results - 1, machine, latency, LATENCY_MAX));

    // A paced step must be back before the next strobe.
    if (paced && queue_strobe[machine][slot] >= 0) begin
      if (since_strobe > worst_paced)
        worst_paced = since_strobe;
      if (since_strobe >= STEP_PERIOD)
        fail($sformatf("result %0d of machine %0d ended %0d cycles after its strobe", results - 1, machine, since_strobe));
    end
  endtask

  task automatic accept_egress();
    logic [64:0] got;
    logic [64:0] want;
    int machine;
    int kind;

    got = {seen_out_last, seen_out_data};
    if (!(output_op() inside {8'h01, 8'h03}))
      fail($sformatf("egress beat %0d (%h tlast %0d) arrived where %s", beats_out, seen_out_data, seen_out_last,
                     output_op() == 8'h20 ? "the output file expects a reset" : "the output file has ended"));
    want = {output_op() == 8'h03, expected[out_word][63:0]};
    if (got != want) begin
      $display("mismatch at egress beat %0d (output file word %0d): expected %h tlast %0d, got %h tlast %0d",
               beats_out, out_word, want[63:0], want[64], got[63:0], got[64]);
      fail($sformatf("egress beat %0d differs from the output file", beats_out));
    end

    if (pass > 0) begin
      if (beats_out >= first_beats_out || first_out_beat[beats_out] != got)
        fail($sformatf("egress beat %0d differs from the unheld pass", beats_out));
      if (first_out_cycle[beats_out] != virtual_cycle)
        fail($sformatf("egress beat %0d transferred at virtual cycle %0d, in the unheld pass at %0d",
                       beats_out, virtual_cycle, first_out_cycle[beats_out]));
    end else begin
      first_out_beat[beats_out] = got;
      first_out_cycle[beats_out] = virtual_cycle;
    end
    beats_out++;
    out_word++;
    progress_cycle = cycle;

    // result header
    if (seen_out_data[63:54] != 0) begin
      machine = int'(seen_out_data[54]);
      kind = int'(seen_out_data[63:60]);
      if (queue_count[machine] == 0)
        fail($sformatf("result packet for machine %0d with no voltage packet in flight", machine));
      if ((kind == 9) != (queue_phases[machine][queue_head[machine]] == 9))
        fail($sformatf("result type %0d for a %0d-phase step of machine %0d", kind, queue_phases[machine][queue_head[machine]], machine));
      egress_open = 1'b1;
      egress_machine = machine;
      if (results < RESULT_RECORDS) begin
        result_cycle[results] = virtual_cycle;
        result_type[results] = kind;
        result_machine[results] = machine;
      end
      results++;
    end
    if (seen_out_last) begin
      egress_open = 1'b0;
      finish_result();
    end
  endtask

  // EDGE OBSERVATION
  task automatic observe();
    egress_moved = 1'b0;
    if (frozen_last) begin
      if (seen_rst && release_age > QUIET_CYCLES) begin
        held_edges++;
        if (seen_step)
          held_on_strobe++;
        if (packet_open)
          held_in_packet++;
        if (queue_count[0] + queue_count[1] > 0)
          held_in_step++;
        if (egress_open)
          held_out_packet++;
      end
      return;
    end
    virtual_cycle++;
    if (!seen_rst)
      return;
    if (seen_step)
      count_strobe();
    if (seen_in_valid && seen_in_ready)
      accept_ingress();
    if (seen_out_valid && seen_out_ready) begin
      egress_moved = 1'b1;
      accept_egress();
    end
  endtask

  // STIMULUS
  task automatic drive_egress_ready();
    if (finishing || backpressure_percent == 0) begin
      m_axis_tready = 1'b1;
    end else if (backpressure_left > 0) begin
      backpressure_left--;
      m_axis_tready = 1'b0;
    end else if (chance(backpressure_percent, 10000)) begin
      backpressure_left = between(20, 150);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = !chance(backpressure_percent);
    end
  endtask

  task automatic drive_stimulus();
    logic [7:0] op;
    logic [63:0] argument;

    if (s_axis_tvalid)
      return;
    forever begin
      op = input_op();
      argument = stimulus[in_word][63:0];
      case (op)
        8'h01, 8'h03: begin
          if (!gap_drawn) begin
            gap_left = draw_gap();
            gap_drawn = 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            progress_cycle = cycle;
            return;
          end

          // Two strobes cannot share the edge of the last beat, so the
          // beat waits for the extra ones.
          if (op == 8'h03 && strobes_pending > 1)
            return;
          s_axis_tdata = argument;
          s_axis_tlast = op == 8'h03;
          s_axis_tvalid = 1'b1;
          return;
        end

        8'h10: begin
          if (paced) begin
            if ((virtual_cycle + 1) % STEP_PERIOD != 0 || virtual_cycle + 1 == paced_strobe_cycle || release_age < 3)
              return;
            tbase_step = 1'b1;
            paced_strobe_cycle = virtual_cycle + 1;
            gap_drawn = 1'b1;
            gap_left = 0;
          end else begin
            strobes_pending++;
          end
          in_word++;
          progress_cycle = cycle;
        end

        8'h20: begin
          if (strobes_pending > 0 || tbase_step || virtual_cycle - last_accept_cycle < RESET_DELAY)
            return;
          resets++;
          skip_to_marker();
          start_reset(short_reset && resets % 2 == 1 ? 2 : int'(argument[31:0]));
          in_word++;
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

        8'h40: begin
          if (results_since_reset < volts_since_reset || egress_open)
            return;
          in_word++;
          progress_cycle = cycle;
        end

        default: begin
          input_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // A strobe goes anywhere after the beat before it and no later than the
  // edge that takes the next last beat, and before a reset or the end.
  // It waits for the reset synchronizer, which would otherwise swallow it.
  task automatic drive_strobe();
    bit force_now;
    if (paced || strobes_pending == 0 || !rst_n || release_age < 3)
      return;
    force_now = strobes_pending > 1
             || input_op() inside {8'h20, 8'hff}
             || (s_axis_tvalid && s_axis_tlast && s_axis_tready);
    if (force_now || chance(STROBE_PERCENT)) begin
      tbase_step = 1'b1;
      strobes_pending--;
      progress_cycle = cycle;
    end
  endtask

  // Hold stays low around resets, because the reset synchronizer is
  // never held and would shift the held pass against the unheld one.
  task automatic drive_hold();
    int percent;
    if (pass == 0 || hold_percent == 0 || !rst_n || release_age < QUIET_CYCLES || finishing
        || pass_reset_request || input_op() == 8'h20) begin
      tbase_hold = 1'b0;
      hold_left = 0;
      return;
    end
    if (hold_left > 0) begin
      hold_left--;
      tbase_hold = 1'b1;
      return;
    end
    percent = hold_percent;
    if (strobes_pending > 0 || tbase_step || packet_open)
      percent = 2 * hold_percent;
    if (percent > 90)
      percent = 90;
    tbase_hold = (hold_draw() % 100) < percent;
    if (tbase_hold)
      hold_left = int'(hold_draw() % 4);
  endtask

  // OUTPUT CHECKS AND SAMPLES
  task automatic sample();
    bit in_reset;
    bit steady;

    in_reset = (!rst_n && reset_age >= 1) || (rst_n && release_age <= 2);
    if (cycle >= 2 && in_reset) begin
      if (s_axis_tready)
        fail("s_axis_tready is high during reset or within three edges of its release");
      if (m_axis_tvalid)
        fail("m_axis_tvalid is high during reset or within three edges of its release");
    end

    steady = rst_n && seen_rst;
    if (steady && frozen_last) begin
      if (s_axis_tready != seen_in_ready || m_axis_tvalid != seen_out_valid
          || m_axis_tdata != seen_out_data || m_axis_tlast != seen_out_last)
        fail("an output of the engine changed at a held edge");
    end
    if (steady && seen_out_valid && !egress_moved) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid fell before egress beat %0d transferred", beats_out));
      if (m_axis_tdata != seen_out_data || m_axis_tlast != seen_out_last)
        fail($sformatf("egress beat %0d changed while it waited", beats_out));
    end

    seen_rst = rst_n;
    seen_in_valid = s_axis_tvalid;
    seen_in_ready = s_axis_tready;
    seen_in_last = s_axis_tlast;
    seen_in_data = s_axis_tdata;
    seen_out_valid = m_axis_tvalid;
    seen_out_ready = m_axis_tready;
    seen_out_last = m_axis_tlast;
    seen_out_data = m_axis_tdata;
    seen_step = tbase_step;
  endtask

  // ONE CYCLE
  // Everything is driven and sampled at the falling edge. The outputs of
  // the engine are then settled, and the bench knows what the coming
  // rising edge will transfer.
  task automatic cycle_step();
    @(negedge clk);
    cycle++;
    frozen_last = frozen_coming;
    frozen_coming = tbase_hold;

    observe();
    reset_sequence();
    if (!frozen_last && rst_n) begin
      if (pass_reset_request) begin
        pass_reset_request = 1'b0;
        pass_reset = 1'b1;
        start_reset(PASS_RESET);
      end else begin
        tbase_step = 1'b0;
        drive_egress_ready();
        drive_stimulus();
        drive_strobe();
      end
    end
    drive_hold();
    sample();

    if (finishing)
      progress_cycle = cycle;
    if (cycle - progress_cycle > STALL_CYCLES)
      fail($sformatf("no progress for %0d cycles, at input word %0d and output word %0d", STALL_CYCLES, in_word, out_word));
    if (cycle > budget)
      fail($sformatf("the run exceeded its budget of %0d cycles", budget));
  endtask

  function automatic bit pass_complete();
    return input_done && strobes_pending == 0 && !tbase_step && rst_n
        && output_op() == 8'hff && !egress_open;
  endfunction

  // FIGURES
  // Mean spacing of result headers of one type while both machines run
  // that type. The first two packets of each segment and its last one are
  // skipped, and an even count of spacings is kept so that the two
  // machines weigh the same.
  function automatic real step_mean(int kind);
    longint total = 0;
    int spacings = 0;
    int start = 0;
    int stop;
    int first;
    int last;
    bit both;
    int limit = results < RESULT_RECORDS ? results : RESULT_RECORDS;

    while (start < limit) begin
      stop = start;
      both = 1'b0;
      while (stop + 1 < limit && result_type[stop + 1] == result_type[start]) begin
        stop++;
        if (result_machine[stop] != result_machine[start])
          both = 1'b1;
      end
      if (result_type[start] == kind && both) begin
        first = start + 2;
        last = stop - 1;
        if ((last - first) % 2 != 0)
          last--;
        if (last - first >= 2) begin
          total += result_cycle[last] - result_cycle[first];
          spacings += last - first;
        end
      end
      start = stop + 1;
    end
    return spacings == 0 ? -1.0 : real'(total) / spacings;
  endfunction

  task automatic report_figures();
    real step9;
    real step6;
    step9 = step_mean(9);
    step6 = step_mean(8);
    if (step9 >= 0.0)
      $display("FIGURE step9_cycles %0.2f", step9);
    if (step6 >= 0.0)
      $display("FIGURE step6_cycles %0.2f", step6);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (step9 < 0.0)
      fail("no segment with both machines nine-phase to measure step9_cycles");
    if (step6 < 0.0)
      fail("no segment with both machines six-phase to measure step6_cycles");
    if (step9 > STEP9_MAX)
      fail($sformatf("step9_cycles %0.2f is over %0.0f", step9, STEP9_MAX));
    if (step6 > STEP6_MAX)
      fail($sformatf("step6_cycles %0.2f is over %0.0f", step6, STEP6_MAX));
  endtask

  // END OF A PASS
  task automatic end_pass();
    if (results_since_reset != volts_since_reset)
      fail($sformatf("%0d results since the last reset for %0d voltage packets", results_since_reset, volts_since_reset));
    if (pass == 0) begin
      first_beats_in = beats_in;
      first_beats_out = beats_out;
      first_strobes = strobes;
    end else begin
      if (beats_in != first_beats_in || beats_out != first_beats_out || strobes != first_strobes)
        fail($sformatf("the held pass moved %0d/%0d beats and %0d strobes, the unheld one %0d/%0d and %0d",
                       beats_in, beats_out, strobes, first_beats_in, first_beats_out, first_strobes));
      $display("mme_tb: %0d held edges, %0d in an ingress packet, %0d in a step, %0d on a strobe, %0d in a result packet",
               held_edges, held_in_packet, held_in_step, held_on_strobe, held_out_packet);
      if (held_in_packet == 0 || held_in_step == 0 || held_on_strobe == 0)
        fail("the held pass did not hold inside a packet, inside a step and on a strobe");
    end
    $display("mme_tb: pass %0d done at virtual cycle %0d: %0d beats in, %0d beats out, %0d strobes, %0d resets, worst latency %0d",
             pass + 1, virtual_cycle, beats_in, beats_out, strobes, resets, worst_latency);
    if (paced)
      $display("mme_tb: paced results ended at most %0d cycles after their strobe", worst_paced);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("bp=%d", backpressure_percent));
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("paced=%d", paced));
    void'($value$plusargs("figures=%d", figures));
    void'($value$plusargs("short_reset=%d", short_reset));
    void'($value$plusargs("period_ns=%f", period_ns));
    passes = hold_percent > 0 ? 2 : 1;
    hold_state = seeded(32'h7f4a_7c15);
    queue_head[0] = 0;
    queue_head[1] = 0;
    queue_count[0] = 0;
    queue_count[1] = 0;
    load_case();

    fork
      forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    join_none

    // In simulation a register on a gated clock is cleared only by an edge
    // of its reset, so rst_n falls once the synchronizer has filled, from
    // any start state. Nothing is judged before that.
    repeat (POWER_UP)
      @(negedge clk);
    rst_n = 1'b0;

    for (pass = 0; pass < passes; pass++) begin
      if (pass > 0)
        pass_reset_request = 1'b1;
      cycle_step();
      while (pass_reset || pass_reset_request || !rst_n)
        cycle_step();
      while (!pass_complete())
        cycle_step();

      // no beat may follow the last expected one
      finishing = 1'b1;
      repeat (TAIL_CYCLES)
        cycle_step();
      end_pass();
      if (pass == 0 && figures)
        report_figures();
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
