// ============================================================================
// bullfinch_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module bullfinch_tb;

  import bullfinch_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int     RESET_CYCLES   = 8;
  localparam int     LATENCY_LIMIT  = 24;
  localparam int     RATE_LIMIT     = 500;
  localparam int     IDLE_LIMIT     = 400;
  localparam int     DRAIN_CYCLES   = 40;
  localparam int     RELEASE_LOW    = 10;
  localparam int     OPEN_PHASE     = 4;
  localparam int     PATTERN_CYCLES = 12;
  localparam int     STALL_TRIALS   = 12;
  localparam int     CUT_SETTLE     = 6;
  localparam int     REPORT_LIMIT   = 10;
  localparam int     CYCLE_LIMIT    = 100000;
  localparam int     NEVER          = 32'h7fff_ffff;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_type;
  logic [127:0] cmd_data;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [191:0] vtx_data;
  logic [7:0]   vtx_tag;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bullfinch dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_type   (cmd_type),
    .cmd_data   (cmd_data),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .vtx_data   (vtx_data),
    .vtx_tag    (vtx_tag),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  // The half periods are rounded to whole picoseconds here, because the
  // simulator would round 0.3515 ns twice and stretch the period to 704 ps.
  real period_ns;
  real high_ns;
  real low_ns;

  function automatic real period_plusarg();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 0.703;
    return value;
  endfunction

  initial begin
    core_clk  = 1'b0;
    period_ns = period_plusarg();
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_LATE,
    READY_PATTERNS,
    READY_STALLS
  } ready_mode_t;

  typedef enum int {
    GAPS_NONE,
    GAPS_RANDOM,
    GAPS_OFFSETS
  } gap_mode_t;

  string       test_name;
  string       case_name;
  string       case_list [$];
  string       case_folder;
  int          seed;
  ready_mode_t ready_mode    = READY_LOW;
  gap_mode_t   gap_mode      = GAPS_NONE;
  bit          check_latency = 1'b0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator keeps every run identical in every simulator.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0)
      return 0;
    return int'(next_random() % $unsigned(limit));
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int cycle;
  int     error_count;
  string  first_error;

  function automatic void fail(string message);
    string line;
    line = $sformatf("cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    error_count++;
    if (error_count == 1)
      first_error = line;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR %s", line);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [1:0]   packet_type [$];
  logic [127:0] packet_data [$];
  logic [7:0]   expect_tag  [$];
  logic [191:0] expect_data [$];

  function automatic bit blank_line(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != 8'h20 && line[i] != 8'h09 && line[i] != 8'h0a && line[i] != 8'h0d)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int open_case(string name, string suffix);
    string path;
    int    file;
    path = {case_folder, "/", name, suffix};
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    return file;
  endfunction

  function automatic void read_case(string name);
    int           file;
    int           count;
    int           kind;
    int           evaluates;
    logic [127:0] word;
    logic [191:0] wide;
    string        line;

    packet_type.delete();
    packet_data.delete();
    expect_tag.delete();
    expect_data.delete();
    evaluates = 0;

    // Packets
    file = open_case(name, ".cmd");
    if (file != 0) begin
      while ($fgets(line, file) > 0) begin
        if (line[0] == "#" || blank_line(line))
          continue;
        count = $sscanf(line, "%h %h", kind, word);
        if (count != 2 || kind < 0 || kind > 3) begin
          fail($sformatf("%s.cmd: unreadable line '%s'", name, line));
          break;
        end
        packet_type.push_back(kind[1:0]);
        packet_data.push_back(word);
        if (kind == 3)
          evaluates++;
      end
      $fclose(file);
    end

    // Expected vertices
    file = open_case(name, ".vtx");
    if (file != 0) begin
      while ($fgets(line, file) > 0) begin
        if (line[0] == "#" || blank_line(line))
          continue;
        count = $sscanf(line, "%h %h", kind, wide);
        if (count != 2 || kind < 0 || kind > 255) begin
          fail($sformatf("%s.vtx: unreadable line '%s'", name, line));
          break;
        end
        expect_tag.push_back(kind[7:0]);
        expect_data.push_back(wide);
      end
      $fclose(file);
    end

    if (expect_tag.size() != evaluates * LANES)
      fail($sformatf("%s holds %0d evaluates and %0d vertices, which does not match %0d lanes",
                     name, evaluates, expect_tag.size(), LANES));
    $display("case %s: %0d packets, %0d evaluates, %0d vertices",
             name, packet_type.size(), evaluates, expect_tag.size());
  endfunction

  // ==========================================================================
  // Cycle state
  // ==========================================================================

  bit     reset_request         = 1'b0;
  int     reset_start           = NEVER;
  int     quiet_from            = NEVER;
  int     quiet_until           = NEVER;
  int     first_quiet           = NEVER;
  bit     offer_enabled         = 1'b0;
  bit     offer_pending         = 1'b0;
  int     gap_left              = 0;
  int     last_offer            = 0;
  int     packet_index          = 0;
  int     vertex_index          = 0;
  int     evaluates_since_reset = 0;
  int     evaluate_accept [$];
  int     last_evaluate_accept  = -100;
  bit     accept_now            = 1'b0;
  bit     evaluate_now          = 1'b0;
  bit     beat_now              = 1'b0;
  bit     vertex_stamped        = 1'b0;
  int     latency_max           = 0;
  int     latency_count         = 0;
  int     beat_count            = 0;
  int     first_beat            = 0;
  int     last_beat             = 0;
  int     idle_cycles           = 0;
  bit     previous_hold         = 1'b0;
  bit     ready_previous        = 1'b0;
  bit     stall_current         = 1'b0;
  bit     stall_previous        = 1'b0;
  int     window_progress       = WINDOW;
  int     rise_cycle            = NEVER;
  logic [191:0] previous_data;
  logic [7:0]   previous_tag;

  // Offsets after an evaluate accept at which loads and evaluates were offered
  bit     load_offset_seen     [1:7] = '{default: 1'b0};
  bit     evaluate_offset_seen [1:7] = '{default: 1'b0};
  int     load_offset_turn      = 0;
  int     evaluate_offset_turn  = 0;

  // Ready generators
  int     random_level          = 0;
  int     random_hold           = 0;
  int     late_seen             = 0;
  int     late_wait             = 1;
  int     pattern_period        = 1;
  int     pattern_mask          = 1;
  int     pattern_step          = 0;
  bit     patterns_done         = 1'b0;
  int     stall_trial           = 0;
  bit     stall_waiting         = 1'b1;
  int     stall_anchor          = 0;
  bit     stalls_done           = 1'b0;

  // ==========================================================================
  // Observation of the outputs
  // ==========================================================================

  // Outputs are read in the middle of the cycle, where every register of the
  // design is settled, and describe the cycle that ends at the next edge.
  function automatic void observe();
    bit     quiet;
    bit     reset_zone;
    int     evaluate;
    int     latency;

    quiet      = cycle >= quiet_from && cycle <= quiet_until;
    reset_zone = cycle >= reset_start && cycle <= quiet_until;
    stall_current = !ready_previous && vtx_valid === 1'b1;

    // Known control outputs
    if (cycle >= first_quiet && ($isunknown(vtx_valid) || $isunknown(cmd_ready)))
      fail($sformatf("unknown control output, vtx_valid %b cmd_ready %b", vtx_valid, cmd_ready));

    // Quiet while in reset, and cmd_ready also in the cycle after it
    if (quiet && (vtx_valid !== 1'b0 || cmd_ready !== 1'b0))
      fail($sformatf("vtx_valid %b cmd_ready %b while the internal reset can be in effect",
                     vtx_valid, cmd_ready));
    if (cycle - 1 == quiet_until && cmd_ready !== 1'b0)
      fail("cmd_ready is high in the first cycle after the internal reset");
    if (cycle == rise_cycle && cmd_ready !== 1'b1)
      fail("cmd_ready did not rise by the fourth cycle after core_rst_n rose");

    // cmd_ready rules that the pins show
    if (cycle >= first_quiet && cmd_ready === 1'b1) begin
      if (stall_previous)
        fail("cmd_ready is high in the cycle after a stall");
      if (window_progress < OPEN_PHASE)
        fail($sformatf("cmd_ready is high after %0d unstalled cycles of an evaluate accepted in cycle %0d",
                       window_progress, last_evaluate_accept));
    end

    // Held vertex
    if (previous_hold && !reset_zone) begin
      if (vtx_valid !== 1'b1)
        fail("vtx_valid fell while vtx_ready was low");
      else if (vtx_data !== previous_data || vtx_tag !== previous_tag)
        fail($sformatf("vertex changed while vtx_ready was low, tag %h data %h became tag %h data %h",
                       previous_tag, previous_data, vtx_tag, vtx_data));
    end

    // Vertex origin and latency
    if (cycle >= first_quiet && !quiet && vtx_valid === 1'b1) begin
      if (evaluates_since_reset == 0)
        fail("vtx_valid is high before any evaluate was accepted since reset");
      else if (!vertex_stamped) begin
        vertex_stamped = 1'b1;
        evaluate = vertex_index / LANES;
        if (vertex_index % LANES == 0 && evaluate < evaluate_accept.size()) begin
          latency = cycle - evaluate_accept[evaluate];
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (check_latency && latency > LATENCY_LIMIT)
            fail($sformatf("evaluate %0d took %0d cycles to its first vertex", evaluate, latency));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Command driver
  // ==========================================================================

  function automatic int draw_gap(int next_index);
    bit after_evaluate;
    int offset;

    if (gap_mode == GAPS_NONE || next_index >= packet_type.size())
      return 0;
    if (gap_mode == GAPS_RANDOM)
      return random_below(10) < 6 ? 0 : 1 + random_below(10);

    // Walk every offset in turn after an evaluate, so each is covered
    after_evaluate = packet_type[packet_index] == CMD_EVALUATE;
    if (after_evaluate && packet_type[next_index] == CMD_EVALUATE) begin
      offset = 1 + evaluate_offset_turn % 7;
      evaluate_offset_turn++;
      return offset - 1;
    end
    if (after_evaluate && packet_type[next_index] != CMD_REG_WRITE) begin
      offset = 1 + load_offset_turn % 7;
      load_offset_turn++;
      return offset - 1;
    end
    return random_below(16) == 0 ? 12 + random_below(12) : random_below(4);
  endfunction

  function automatic void note_offer();
    int distance;
    distance = cycle - last_evaluate_accept;
    if (distance < 1 || distance > 7)
      return;
    if (packet_type[packet_index] == CMD_EVALUATE)
      evaluate_offset_seen[distance] = 1'b1;
    else if (packet_type[packet_index] != CMD_REG_WRITE)
      load_offset_seen[distance] = 1'b1;
  endfunction

  function automatic void drive_command();
    if (!offer_enabled) begin
      offer_pending = 1'b0;
      cmd_valid     = 1'b0;
    end else if (!offer_pending) begin
      cmd_valid = 1'b0;
      if (gap_left > 0)
        gap_left--;
      else if (packet_index == packet_type.size() - 1 && cycle < last_offer)
        cmd_valid = 1'b0;
      else if (packet_index < packet_type.size()) begin
        offer_pending = 1'b1;
        cmd_valid     = 1'b1;
        cmd_type      = packet_type[packet_index];
        cmd_data      = packet_data[packet_index];
        note_offer();
        gap_left = draw_gap(packet_index + 1);
      end
    end

    // Idle data is random, so that a design that takes it is caught
    if (!cmd_valid) begin
      cmd_type = 2'(next_random());
      cmd_data = random_word();
    end
  endfunction

  // ==========================================================================
  // Ready driver
  // ==========================================================================

  function automatic bit random_ready();
    if (random_hold == 0) begin
      random_level = random_below(7);
      random_hold  = random_level == 0 ? 4 + random_below(16) : 20 + random_below(60);
    end
    random_hold--;
    case (random_level)
      0:       return 1'b0;
      1:       return random_below(4) == 0;
      2:       return random_below(2) == 0;
      3:       return random_below(4) != 0;
      4:       return random_below(8) != 0;
      default: return 1'b1;
    endcase
  endfunction

  // Every non-zero pattern of period 1 to 4, each for a whole number of
  // its periods and of the six-cycle window, from the first evaluate on
  function automatic bit pattern_ready();
    bit value;
    if (evaluate_accept.size() == 0)
      return 1'b1;
    value = pattern_mask[pattern_step % pattern_period];
    pattern_step++;
    if (pattern_step == PATTERN_CYCLES) begin
      pattern_step = 0;
      pattern_mask++;
      if (pattern_mask == (1 << pattern_period)) begin
        pattern_mask = 1;
        pattern_period++;
        if (pattern_period > 4) begin
          patterns_done = 1'b1;
          ready_mode    = READY_HIGH;
        end
      end
    end
    return value;
  endfunction

  // Stalls of one and two cycles at each offset 0 to 5 from an evaluate accept
  function automatic bit stall_ready();
    int offset;
    int length;
    int distance;

    if (stall_waiting) begin
      if (!evaluate_now)
        return 1'b1;
      stall_waiting = 1'b0;
      stall_anchor  = cycle;
    end
    offset   = stall_trial % WINDOW;
    length   = 1 + stall_trial / WINDOW;
    distance = cycle - stall_anchor;
    if (distance >= offset + length + 2) begin
      stall_trial++;
      stall_waiting = 1'b1;
      if (stall_trial == STALL_TRIALS) begin
        stalls_done = 1'b1;
        ready_mode  = READY_HIGH;
      end
    end
    return !(distance >= offset && distance < offset + length);
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      READY_LOW:      return 1'b0;
      READY_RANDOM:   return random_ready();
      READY_LATE:     return late_seen >= late_wait;
      READY_PATTERNS: return pattern_ready();
      READY_STALLS:   return stall_ready();
      default:        return 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Transfers at the coming edge
  // ==========================================================================

  function automatic void account();
    int evaluate;

    // Command accept
    if (accept_now) begin
      if (evaluate_now) begin
        evaluate_accept.push_back(cycle);
        evaluates_since_reset++;
        last_evaluate_accept = cycle;
      end
      packet_index++;
      offer_pending = 1'b0;
      idle_cycles   = 0;
    end

    // Vertex beat
    if (beat_now) begin
      evaluate = vertex_index / LANES;
      if (vertex_index >= expect_tag.size())
        fail($sformatf("extra vertex %0d, tag %h data %h", vertex_index, vtx_tag, vtx_data));
      else if (vtx_tag !== expect_tag[vertex_index] || vtx_data !== expect_data[vertex_index])
        fail($sformatf("vertex %0d (evaluate %0d, lane %0d): tag %h data %h, expected tag %h data %h",
                       vertex_index, evaluate, vertex_index % LANES, vtx_tag, vtx_data,
                       expect_tag[vertex_index], expect_data[vertex_index]));
      if (beat_count == 0)
        first_beat = cycle;
      last_beat = cycle;
      beat_count++;
      vertex_index++;
      vertex_stamped = 1'b0;
      idle_cycles    = 0;
    end

    // Vertex cache that raises ready only after seeing vtx_valid
    if (beat_now) begin
      late_seen = 0;
      late_wait = 1 + random_below(3);
    end else if (reset_request) begin
      late_seen = 0;
    end else if (vtx_valid === 1'b1) begin
      late_seen++;
    end

    // Unstalled cycles since the last evaluate accept
    if (evaluate_now)
      window_progress = 0;
    else if (!stall_current && window_progress < WINDOW)
      window_progress++;
    ready_previous = vtx_ready;
    stall_previous = stall_current;

    previous_hold = vtx_valid === 1'b1 && !vtx_ready;
    previous_data = vtx_data;
    previous_tag  = vtx_tag;
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================

  function automatic bit part_done();
    return packet_index == packet_type.size() && vertex_index >= expect_tag.size();
  endfunction

  // Every cycle is handled here, once, in the middle of the cycle. The
  // sequences below only wait for cycle_done, so settings they change
  // apply from the next cycle on.
  event cycle_done;

  always @(negedge core_clk) begin
    cycle++;
    idle_cycles++;
    observe();

    core_rst_n = !reset_request;
    drive_command();
    accept_now   = cmd_valid && cmd_ready === 1'b1;
    evaluate_now = accept_now && cmd_type == CMD_EVALUATE;
    vtx_ready    = choose_ready();
    beat_now     = vtx_valid === 1'b1 && vtx_ready;
    account();

    // Watchdog
    if (part_done() || reset_request)
      idle_cycles = 0;
    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog, no transfer for %0d cycles with %0d of %0d packets and %0d of %0d vertices done",
                     IDLE_LIMIT, packet_index, packet_type.size(), vertex_index, expect_tag.size()));
      conclude();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog, run longer than %0d cycles", CYCLE_LIMIT));
      conclude();
    end
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  function automatic void start_part(string name);
    read_case(name);
    packet_index   = 0;
    vertex_index   = 0;
    offer_pending  = 1'b0;
    gap_left       = 0;
    vertex_stamped = 1'b0;
    evaluate_accept.delete();
  endfunction

  // Reset of exactly the minimum length. The internal reset acts from the
  // third cycle on, and the next part's packets are offered from the cycle
  // in which core_rst_n rises.
  task automatic pulse_reset(string next_case);
    reset_start   = cycle + 1;
    quiet_from    = reset_start + 3;
    quiet_until   = NEVER;
    reset_request = 1'b1;
    if (first_quiet == NEVER)
      first_quiet = quiet_from;
    repeat (3)
      step();

    offer_enabled         = 1'b0;
    evaluates_since_reset = 0;
    window_progress       = WINDOW;
    start_part(next_case);
    repeat (RESET_CYCLES - 3)
      step();

    reset_request = 1'b0;
    quiet_until   = cycle + 3;
    rise_cycle    = cycle + 5;
    offer_enabled = 1'b1;
    step();
  endtask

  task automatic run_to_end();
    while (!part_done())
      step();
    repeat (DRAIN_CYCLES)
      step();
  endtask

  // A run may name several cases, which follow one another without a reset
  function automatic void split_case_names(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        case_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // vtx_ready of the test, with its patterns and stall trials from the start
  function automatic void start_ready();
    pattern_period = 1;
    pattern_mask   = 1;
    pattern_step   = 0;
    patterns_done  = 1'b0;
    stall_trial    = 0;
    stall_waiting  = 1'b1;
    stalls_done    = 1'b0;
    ready_mode     = READY_HIGH;
    if (test_name == "random")
      ready_mode = READY_RANDOM;
    if (test_name == "late_ready")
      ready_mode = READY_LATE;
    if (test_name == "patterns")
      ready_mode = READY_PATTERNS;
    if (test_name == "stalls")
      ready_mode = READY_STALLS;
  endfunction

  task automatic run_stream(string names);
    split_case_names(names);
    ready_mode = READY_LOW;
    pulse_reset(case_list[0]);
    for (int part = 0; part < case_list.size(); part++) begin
      if (part > 0)
        start_part(case_list[part]);
      start_ready();
      run_to_end();
      if (test_name == "patterns" && !patterns_done)
        fail($sformatf("%s ended before every vtx_ready pattern was applied", case_list[part]));
      if (test_name == "stalls" && !stalls_done)
        fail($sformatf("%s ended after %0d of %0d stall trials", case_list[part], stall_trial,
                       STALL_TRIALS));
    end
  endtask

  // Reset in mid-traffic with vtx_ready held low across it, then a second
  // reset at a random point of part b, which is then sent again whole
  task automatic run_reset();
    int target;

    ready_mode = READY_LOW;
    pulse_reset("reset_a");
    ready_mode = READY_HIGH;
    target = 1 + random_below(expect_tag.size() / 2);
    while (vertex_index < target && !part_done())
      step();
    if (packet_index == packet_type.size())
      fail("reset_a had no packet left to send when the reset came");
    $display("first reset after %0d of %0d packets and %0d of %0d vertices",
             packet_index, packet_type.size(), vertex_index, expect_tag.size());

    ready_mode = READY_LOW;
    repeat (1 + random_below(3))
      step();
    pulse_reset("reset_b");
    repeat (RELEASE_LOW)
      step();

    ready_mode = READY_RANDOM;
    target = random_below(expect_tag.size() * 3 / 4);
    while (vertex_index < target && !part_done())
      step();
    repeat (random_below(WINDOW))
      step();
    $display("second reset after %0d of %0d packets and %0d of %0d vertices",
             packet_index, packet_type.size(), vertex_index, expect_tag.size());
    pulse_reset("reset_b");
    run_to_end();
    run_cut_trials();
  endtask

  // The last load of cut_a is offered in each cycle from one before to
  // three after the fall of core_rst_n, and cut_b then reads its entry.
  // Either outcome of the load gives the expected vertices, but a load that
  // only some table pairs took does not.
  task automatic run_cut_trials();
    ready_mode = READY_HIGH;
    for (int offset = -1; offset <= 3; offset++) begin
      start_part("cut_a");
      last_offer = NEVER;
      while (packet_index < packet_type.size() - 1)
        step();
      repeat (CUT_SETTLE)
        step();

      // core_rst_n falls in the second cycle from here
      last_offer = cycle + 2 + offset;
      step();
      pulse_reset("cut_b");
      last_offer = 0;
      run_to_end();
    end
  endtask

  // ==========================================================================
  // Conclusion
  // ==========================================================================

  task automatic conclude();
    int rate;

    if (packet_index != packet_type.size())
      fail($sformatf("%0d of %0d packets were accepted", packet_index, packet_type.size()));
    if (vertex_index != expect_tag.size())
      fail($sformatf("%0d vertices arrived, %0d expected", vertex_index, expect_tag.size()));

    // Offset coverage
    if (gap_mode == GAPS_OFFSETS) begin
      for (int offset = 1; offset <= WINDOW; offset++) begin
        if (!load_offset_seen[offset])
          fail($sformatf("no load was offered %0d cycles after an evaluate accept", offset));
        if (!evaluate_offset_seen[offset])
          fail($sformatf("no evaluate was offered %0d cycles after an evaluate accept", offset));
      end
    end

    // Figures
    $display("vertices %0d, largest latency %0d cycles over %0d evaluates",
             beat_count, latency_max, latency_count);
    if (test_name == "workload") begin
      rate = 0;
      if (beat_count > 1 && last_beat > first_beat)
        rate = (1000 * (beat_count - 1)) / (last_beat - first_beat);
      $display("FIGURE vertices_per_kcycle %0d", rate);
      $display("FIGURE eval_latency_cycles %0d", latency_max);
      if (rate < RATE_LIMIT)
        fail($sformatf("vertices_per_kcycle %0d is below %0d", rate, RATE_LIMIT));
    end
    $display("FIGURE cycles %0d", cycle);

    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, the first at %s", error_count, first_error);
      $fatal(1, "bench failed");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    core_rst_n = 1'b1;
    cmd_valid  = 1'b0;
    cmd_type   = 2'd0;
    cmd_data   = '0;
    vtx_ready  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    case_name = test_name;
    if (test_name == "stalls")
      case_name = "random";
    if (test_name == "patterns" || test_name == "late_ready" || test_name == "gaps")
      case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    void'(next_random());

    gap_mode = GAPS_NONE;
    if (test_name == "random")
      gap_mode = GAPS_RANDOM;
    if (test_name == "gaps")
      gap_mode = GAPS_OFFSETS;
    check_latency = test_name == "workload" || test_name == "hazards" ||
                    test_name == "edges" || test_name == "gaps" || test_name == "short";
    $display("test %s, case %s, seed %0d, lanes %0d, period %0.3f ns",
             test_name, test_name == "reset" ? "reset_a and reset_b" : case_name,
             seed, LANES, period_plusarg());

    if (test_name == "reset")
      run_reset();
    else
      run_stream(case_name);
    conclude();
  end

  // Simulated time bound, behind the cycle watchdog of every step
  initial begin
    #(200000.0);
    $display("BENCH FAIL simulated time ran out at %0.3f ns in cycle %0d", $realtime, cycle);
    $fatal(1, "bench timed out");
  end

endmodule
