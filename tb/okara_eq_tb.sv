module okara_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 8192;
  localparam int CFG_DEPTH = 512;
  localparam int SEGMENT_DEPTH = 512;
  localparam int SET_DEPTH = 4;
  localparam int BURST_BEATS = 181;

  localparam logic [7:0] NODE_ADDRESS = 8'h10;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_BURSTS_IN = 8'h03;
  localparam logic [7:0] REGISTER_BURSTS_OUT = 8'h04;
  localparam logic [7:0] REGISTER_BURSTS_ABORTED = 8'h05;
  localparam logic [7:0] REGISTER_FRAME_ERRORS = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h0EA0_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0F01;
  localparam logic [31:0] CONTROL_FIELDS = 32'h0000_0F71;

  // the specification's limits at 16 lanes, the looser of the two lane counts
  localparam int INTERVAL_LIMIT = 2200;
  localparam int LATENCY_LIMIT = 2400;

  // the specification's minimum reset length, in ns
  localparam real RESET_LENGTH = 100.0;
  localparam real RING_PERIOD = 50.0;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic in_valid;
  logic in_first;
  logic [47:0] in_data;
  wire in_ready;
  wire out_valid;
  wire out_first;
  wire out_last;
  wire [47:0] out_data;
  logic out_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  okara_eq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  int core_cycle = 0;
  int ring_cycle = 0;
  string test_name = "";
  int seed = 1;
  bit finished = 0;
  bit checks_on = 0;
  int watchdog_cycles = 20000;
  int reset_release_cycle = 0;

  task automatic finish_fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (core cycle %0d, %0.1f ns)", test_name, reason, core_cycle, $realtime);
      $finish;
    end
    // park the failing process so that nothing runs on from a broken state
    wait (!finished);
  endtask

  task automatic finish_pass();
    if (!finished) begin
      $display("FIGURE cycles %0d", core_cycle - reset_release_cycle);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // clocks
  real core_period = 10.0;
  int core_high_ps = 5000;
  int core_low_ps = 5000;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.0;
    core_high_ps = int'(core_period * 500.0);
    core_low_ps = int'(core_period * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1;
      #(core_high_ps * 1ps) core_clk = 0;
    end
  end

  // ring_clk is offset so that its edges avoid the core edges of the default period
  initial begin
    #3.7;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // cycle numbers are read at falling edges, where every output is stable
  always @(posedge core_clk) core_cycle = core_cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // random streams, one per process, so that runs repeat in every simulator
  logic [31:0] ingress_random = 32'h1;
  logic [31:0] egress_random = 32'h2;
  logic [31:0] test_random = 32'h3;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int ingress_draw(input int bound);
    ingress_random = next_random(ingress_random);
    return int'(ingress_random % bound);
  endfunction

  function automatic int egress_draw(input int bound);
    egress_random = next_random(egress_random);
    return int'(egress_random % bound);
  endfunction

  function automatic int test_draw(input int bound);
    test_random = next_random(test_random);
    return int'(test_random % bound);
  endfunction

  // case files, each led by its count
  logic [48:0] in_memory [IN_DEPTH];
  logic [49:0] out_memory [OUT_DEPTH];
  logic [7:0] cfg_memory [CFG_DEPTH];
  int in_fill = 0;
  int out_fill = 0;
  int cfg_fill = 0;

  int set_total = 0;
  string set_name [SET_DEPTH];
  int set_segment_first [SET_DEPTH];
  int set_segment_count [SET_DEPTH];
  int set_burst_count [SET_DEPTH];
  int set_complete_count [SET_DEPTH];

  // a segment starts at an in_first beat, or holds beats before the first one
  int segment_total = 0;
  int segment_set [SEGMENT_DEPTH];
  int segment_start [SEGMENT_DEPTH];
  int segment_length [SEGMENT_DEPTH];
  bit segment_burst [SEGMENT_DEPTH];
  int segment_egress [SEGMENT_DEPTH];
  logic [7:0] segment_cfg [SEGMENT_DEPTH];

  int egress_total = 0;
  int egress_start [SEGMENT_DEPTH];
  int egress_length [SEGMENT_DEPTH];
  int egress_set [SEGMENT_DEPTH];
  int egress_number [SEGMENT_DEPTH];

  function automatic logic [31:0] control_value(input logic [7:0] cfg, input logic enable);
    return {20'h0, cfg[7:4], 1'b0, cfg[2:0], 3'b000, enable};
  endfunction

  task automatic load_set(input string name, output int set);
    string path;
    int in_base;
    int out_base;
    int cfg_base;
    int in_count;
    int out_count;
    int cfg_count;
    int bursts;
    int completes;
    int egress_first;
    int index;
    int segment;
    logic [48:0] beat;
    logic [49:0] word;

    if (set_total == SET_DEPTH) finish_fail("more case sets than the bench holds");
    set = set_total;
    set_total++;
    set_name[set] = name;

    // ingress beats
    in_base = in_fill;
    for (index = in_base; index < IN_DEPTH; index++) in_memory[index] = '1;
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, in_memory, in_base);
    if (in_memory[in_base] === '1 || $isunknown(in_memory[in_base])) finish_fail({"cannot read ", path});
    in_count = int'(in_memory[in_base]);
    if (in_count < 1 || in_base + 1 + in_count > IN_DEPTH) finish_fail($sformatf("%s: count %0d does not fit", path, in_count));
    for (index = 1; index <= in_count; index++) begin
      if (in_memory[in_base + index] === '1 || $isunknown(in_memory[in_base + index]))
        finish_fail($sformatf("%s: holds fewer beats than its count %0d", path, in_count));
    end
    in_fill = in_base + 1 + in_count;

    // egress beats
    out_base = out_fill;
    for (index = out_base; index < OUT_DEPTH; index++) out_memory[index] = '1;
    path = {"tests/cases/", name, ".out.hex"};
    $readmemh(path, out_memory, out_base);
    if (out_memory[out_base] === '1 || $isunknown(out_memory[out_base])) finish_fail({"cannot read ", path});
    out_count = int'(out_memory[out_base]);
    if (out_count < 0 || out_base + 1 + out_count > OUT_DEPTH) finish_fail($sformatf("%s: count %0d does not fit", path, out_count));
    for (index = 1; index <= out_count; index++) begin
      if (out_memory[out_base + index] === '1 || $isunknown(out_memory[out_base + index]))
        finish_fail($sformatf("%s: holds fewer beats than its count %0d", path, out_count));
    end
    out_fill = out_base + 1 + out_count;

    // configuration per started burst
    cfg_base = cfg_fill;
    for (index = cfg_base; index < CFG_DEPTH; index++) cfg_memory[index] = '1;
    path = {"tests/cases/", name, ".cfg.hex"};
    $readmemh(path, cfg_memory, cfg_base);
    if (cfg_memory[cfg_base] === '1 || $isunknown(cfg_memory[cfg_base])) finish_fail({"cannot read ", path});
    cfg_count = int'(cfg_memory[cfg_base]);
    if (cfg_base + 1 + cfg_count > CFG_DEPTH) finish_fail($sformatf("%s: count %0d does not fit", path, cfg_count));
    for (index = 1; index <= cfg_count; index++) begin
      if (cfg_memory[cfg_base + index] === '1 || $isunknown(cfg_memory[cfg_base + index]) || cfg_memory[cfg_base + index][3])
        finish_fail($sformatf("%s: entry %0d is missing or malformed", path, index));
    end
    cfg_fill = cfg_base + 1 + cfg_count;

    // egress bursts, each from out_first to out_last
    egress_first = egress_total;
    for (index = 1; index <= out_count; index++) begin
      word = out_memory[out_base + index];
      if (word[49]) begin
        if (egress_total > egress_first && !out_memory[out_base + index - 1][48])
          finish_fail($sformatf("%s.out.hex: beat %0d starts a burst before the last one ended", name, index - 1));
        if (egress_total == SEGMENT_DEPTH) finish_fail("more egress bursts than the bench holds");
        egress_start[egress_total] = out_base + index;
        egress_length[egress_total] = 0;
        egress_set[egress_total] = set;
        egress_number[egress_total] = egress_total - egress_first;
        egress_total++;
      end else if (egress_total == egress_first || out_memory[out_base + index - 1][48]) begin
        finish_fail($sformatf("%s.out.hex: beat %0d is outside a burst", name, index - 1));
      end
      egress_length[egress_total - 1]++;
    end
    if (out_count > 0 && !out_memory[out_base + out_count][48]) finish_fail($sformatf("%s.out.hex: last burst has no out_last", name));

    // ingress segments
    set_segment_first[set] = segment_total;
    bursts = 0;
    completes = 0;
    for (index = 1; index <= in_count; index++) begin
      beat = in_memory[in_base + index];
      if (beat[48] || segment_total == set_segment_first[set]) begin
        if (segment_total == SEGMENT_DEPTH) finish_fail("more bursts than the bench holds");
        segment = segment_total;
        segment_total++;
        segment_set[segment] = set;
        segment_start[segment] = in_base + index;
        segment_length[segment] = 0;
        segment_burst[segment] = beat[48];
        segment_egress[segment] = -1;
        segment_cfg[segment] = 8'h00;
        if (beat[48]) begin
          if (bursts >= cfg_count) finish_fail($sformatf("%s.cfg.hex: fewer entries than bursts", name));
          segment_cfg[segment] = cfg_memory[cfg_base + 1 + bursts];
          bursts++;
        end
      end
      segment_length[segment_total - 1]++;
    end
    for (segment = set_segment_first[set]; segment < segment_total; segment++) begin
      if (segment_burst[segment] && segment_length[segment] >= BURST_BEATS) begin
        if (completes >= egress_total - egress_first) finish_fail($sformatf("%s: fewer egress bursts than complete bursts", name));
        segment_egress[segment] = egress_first + completes;
        completes++;
      end
    end
    if (completes != egress_total - egress_first)
      finish_fail($sformatf("%s: %0d complete bursts but %0d egress bursts", name, completes, egress_total - egress_first));
    if (bursts != cfg_count) finish_fail($sformatf("%s: %0d bursts but %0d configuration entries", name, bursts, cfg_count));
    set_segment_count[set] = segment_total - set_segment_first[set];
    set_burst_count[set] = bursts;
    set_complete_count[set] = completes;
    $display("case set %s: %0d ingress beats, %0d bursts (%0d complete), %0d egress beats", name, in_count, bursts, completes, out_count);
  endtask

  // the n-th burst of a set, as a segment number
  function automatic int burst_segment(input int set, input int burst);
    int segment;
    int count;
    count = 0;
    for (segment = set_segment_first[set]; segment < set_segment_first[set] + set_segment_count[set]; segment++) begin
      if (segment_burst[segment]) begin
        if (count == burst) return segment;
        count++;
      end
    end
    return -1;
  endfunction

  // a transfer counts only if no reset came between its sample and its confirmation
  real core_reset_time = -1.0;

  function automatic bit core_reset_since(input real sampled);
    return core_reset_time > sampled;
  endfunction

  // the node's CONTROL and whether the core holds it too
  logic [31:0] ring_control = CONTROL_RESET;
  bit core_config_known = 1;
  bit ring_lock = 0;

  // in_ready must rise within 10 ring cycles of a core reset ending, with the ring up and enable at 1
  real in_ready_deadline = -1.0;

  task automatic arm_in_ready_deadline();
    if (ring_control[0]) in_ready_deadline = $realtime + 10.0 * RING_PERIOD + core_period;
  endtask

  // ingress driver
  int job_queue [$];
  bit restart_request = 0;
  bit ingress_busy = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int long_gap_beat = -1;
  int long_gap_cycles = 0;
  int pace_cycles = 0;
  int bursts_received = 0;
  int bursts_received_total = 0;
  bit pace_after_egress = 0;
  bit config_every_burst = 0;
  bit config_skip = 0;
  int current_segment = -1;
  int current_beat = 0;

  // what the core must report, counted since its last reset
  bit open_burst = 0;
  int open_beats = 0;
  int expected_in = 0;
  int expected_aborted = 0;
  int first_cycles [$];
  int expect_queue [$];
  int expect_sample_cycle [$];

  task automatic note_ingress(input logic [48:0] beat, input int segment);
    if (beat[48]) begin
      if (open_burst && open_beats < BURST_BEATS) expected_aborted++;
      open_burst = 1;
      open_beats = 1;
      first_cycles.push_back(core_cycle);
    end else if (open_burst) begin
      open_beats++;
      if (open_beats == BURST_BEATS) begin
        open_burst = 0;
        expected_in++;
        if (segment_egress[segment] < 0) finish_fail("bench: a complete burst has no egress burst");
        expect_queue.push_back(segment_egress[segment]);
        expect_sample_cycle.push_back(core_cycle);
      end
    end
  endtask

  task automatic offer_beat(input logic [48:0] beat);
    bit take;
    real sampled;
    in_valid = 1;
    in_first = beat[48];
    in_data = beat[47:0];
    forever begin
      take = (in_ready === 1'b1) && (core_rst_n === 1'b1);
      sampled = $realtime;
      @(negedge core_clk);
      if (restart_request) return;
      if (take && !core_reset_since(sampled)) begin
        in_valid = 0;
        return;
      end
    end
  endtask

  task automatic configure_for(input logic [31:0] value);
    forever begin
      if (!ring_lock) begin
        if (core_config_known && ring_control == value && !config_every_burst) return;
        ring_lock = 1;
        in_valid = 0;
        @(negedge ring_clk);
        // the answer ends 16 ring cycles after the idle cycle, past the 10-cycle crossing bound
        ring_write(REGISTER_CONTROL, value);
        ring_control = value;
        core_config_known = 1;
        ring_lock = 0;
        @(negedge core_clk);
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic send_segment(input int segment);
    int beat_index;
    int gap;
    logic [48:0] beat;
    current_segment = segment;
    current_beat = 0;
    if (segment_burst[segment]) begin
      if (!config_skip) configure_for(control_value(segment_cfg[segment], 1'b1));
      if (pace_cycles > 0 && first_cycles.size() > 0) begin
        while (core_cycle < first_cycles[$] + pace_cycles && !restart_request) @(negedge core_clk);
      end
      // paced bursts wait until the egress has sent every burst before them, so none waits for an engine
      if (pace_after_egress) begin
        while (bursts_received_total < expected_in && !restart_request) @(negedge core_clk);
      end
    end
    for (beat_index = 0; beat_index < segment_length[segment]; beat_index++) begin
      current_beat = beat_index;
      gap = 0;
      if (beat_index == long_gap_beat && segment % 2 == 0) gap = long_gap_cycles;
      else if (beat_index > 0 && gap_percent > 0 && ingress_draw(100) < gap_percent) gap = 1 + ingress_draw(gap_longest);
      repeat (gap) begin
        in_valid = 0;
        @(negedge core_clk);
        if (restart_request) return;
      end
      if (restart_request) return;
      beat = in_memory[segment_start[segment] + beat_index];
      offer_beat(beat);
      if (restart_request) return;
      note_ingress(beat, segment);
    end
    current_beat = segment_length[segment];
  endtask

  initial begin : ingress_thread
    in_valid = 0;
    in_first = 0;
    in_data = '0;
    @(negedge core_clk);
    forever begin
      if (restart_request) restart_request = 0;
      if (job_queue.size() > 0) begin
        ingress_busy = 1;
        send_segment(job_queue.pop_front());
      end else begin
        ingress_busy = 0;
        in_valid = 0;
        @(negedge core_clk);
      end
    end
  end

  task automatic queue_set(input int set);
    int segment;
    for (segment = set_segment_first[set]; segment < set_segment_first[set] + set_segment_count[set]; segment++)
      job_queue.push_back(segment);
  endtask

  // egress receiver
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_low_until = 0;
  int first_stall_cycles = 0;
  int long_stall_per_mille = 0;

  bit egress_pending = 0;
  bit egress_holding = 0;
  logic [49:0] egress_word = '0;
  real egress_sampled = 0.0;
  bit egress_in_burst = 0;
  bit egress_reset_seen = 0;
  int egress_burst = -1;
  int egress_beat = 0;
  int egress_burst_sample_cycle = 0;
  int partial_discards = 0;
  int beats_checked = 0;
  int holds_checked = 0;
  int worst_latency = -1;

  function automatic logic next_ready();
    if (ready_mode == 0) return 1'b1;
    if (core_cycle < ready_low_until) return 1'b0;
    if (first_stall_cycles > 0 && out_valid === 1'b1) begin
      ready_low_until = core_cycle + first_stall_cycles;
      first_stall_cycles = 0;
      return 1'b0;
    end
    if (egress_draw(1000) < long_stall_per_mille) begin
      ready_low_until = core_cycle + 200 + egress_draw(600);
      return 1'b0;
    end
    return egress_draw(100) < ready_percent;
  endfunction

  function automatic string describe_beat(input logic [49:0] word);
    return $sformatf("first %b last %b data %012h", word[49], word[48], word[47:0]);
  endfunction

  function automatic string describe_burst(input int egress);
    return $sformatf("egress burst %0d of set %s", egress_number[egress], set_name[egress_set[egress]]);
  endfunction

  task automatic take_egress(input logic [49:0] word);
    logic [49:0] expected;
    int field;
    int llr;
    if (word[49]) begin
      if (egress_in_burst) begin
        if (egress_reset_seen) begin
          partial_discards++;
          $display("egress: partial burst of %0d beats discarded at out_first after a core reset", egress_beat);
        end else begin
          finish_fail($sformatf("out_first at beat %0d of %s", egress_beat, describe_burst(egress_burst)));
        end
      end
      if (expect_queue.size() == 0) finish_fail($sformatf("egress burst starts with no burst expected (%s)", describe_beat(word)));
      if (finished) return;
      egress_burst = expect_queue.pop_front();
      egress_burst_sample_cycle = expect_sample_cycle.pop_front();
      egress_beat = 0;
      egress_in_burst = 1;
      egress_reset_seen = 0;
    end else begin
      if (!egress_in_burst) finish_fail($sformatf("egress beat without out_first (%s)", describe_beat(word)));
      if (egress_reset_seen) finish_fail("egress burst continued after a core reset without out_first");
    end
    if (finished) return;
    if (egress_beat >= egress_length[egress_burst])
      finish_fail($sformatf("%s longer than its %0d beats", describe_burst(egress_burst), egress_length[egress_burst]));
    expected = out_memory[egress_start[egress_burst] + egress_beat];
    if (word !== expected) begin
      llr = -1;
      for (field = 7; field >= 0; field--) if (word[6 * field +: 6] !== expected[6 * field +: 6]) llr = 8 * egress_beat + field;
      finish_fail($sformatf("mismatch in %s, beat %0d (first differing LLR %0d): expected %s, got %s",
                            describe_burst(egress_burst), egress_beat, llr, describe_beat(expected), describe_beat(word)));
    end
    egress_beat++;
    beats_checked++;
    if (word[48]) begin
      egress_in_burst = 0;
      bursts_received++;
      bursts_received_total++;
      if (core_cycle - egress_burst_sample_cycle > worst_latency) worst_latency = core_cycle - egress_burst_sample_cycle;
    end
  endtask

  always @(negedge core_clk) begin
    if (egress_pending && !core_reset_since(egress_sampled)) take_egress(egress_word);
    if (egress_holding && !core_reset_since(egress_sampled) && core_rst_n === 1'b1) begin
      holds_checked++;
      if (out_valid !== 1'b1 || {out_first, out_last, out_data} !== egress_word)
        finish_fail($sformatf("egress changed while out_ready was low: held %s, now valid %b %s",
                              describe_beat(egress_word), out_valid, describe_beat({out_first, out_last, out_data})));
    end
    out_ready = next_ready();
    egress_word = {out_first, out_last, out_data};
    egress_sampled = $realtime;
    egress_pending = 0;
    egress_holding = 0;
    if (checks_on && core_rst_n === 1'b1) begin
      if ($isunknown(out_valid) || $isunknown(in_ready)) finish_fail($sformatf("unknown handshake output: out_valid %b in_ready %b", out_valid, in_ready));
      if (out_valid === 1'b1 && $isunknown(egress_word)) finish_fail($sformatf("unknown egress beat: %s", describe_beat(egress_word)));
      egress_pending = out_valid === 1'b1 && out_ready;
      egress_holding = out_valid === 1'b1 && !out_ready;
    end
    if (checks_on && core_rst_n === 1'b0 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      finish_fail($sformatf("in_ready %b out_valid %b while core reset is asserted", in_ready, out_valid));
    if (in_ready_deadline >= 0.0) begin
      if (in_ready === 1'b1) in_ready_deadline = -1.0;
      else if ($realtime > in_ready_deadline) finish_fail("in_ready still 0 ten ring cycles after the core reset ended");
    end
    if (core_cycle > watchdog_cycles)
      finish_fail($sformatf("watchdog at %0d cycles: %0d bursts expected, %0d received, ingress segment %0d beat %0d",
                            watchdog_cycles, expect_queue.size(), bursts_received, current_segment, current_beat));
  end

  // ring output monitor
  logic [55:0] ring_frames [$];
  int ring_frame_cycles [$];
  logic [55:0] ring_assembly = '0;
  int ring_assembly_length = 0;
  int ring_assembly_cycle = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (checks_on && ring_out_valid !== 1'b0) finish_fail($sformatf("ring_out_valid %b while ring reset is asserted", ring_out_valid));
      ring_assembly_length = 0;
    end else if (checks_on) begin
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) finish_fail("unknown ring_out_data");
        if (ring_assembly_length == 0) ring_assembly_cycle = ring_cycle;
        if (ring_assembly_length < 7) ring_assembly[55 - 8 * ring_assembly_length -: 8] = ring_out_data;
        ring_assembly_length++;
        if (ring_assembly_length > 7) finish_fail($sformatf("ring output frame from ring cycle %0d is longer than 7 bytes", ring_assembly_cycle));
      end else if (ring_out_valid === 1'b0) begin
        if (ring_assembly_length != 0) begin
          if (ring_assembly_length != 7)
            finish_fail($sformatf("ring output frame of %0d bytes at ring cycle %0d", ring_assembly_length, ring_assembly_cycle));
          ring_frames.push_back(ring_assembly);
          ring_frame_cycles.push_back(ring_assembly_cycle);
          ring_assembly_length = 0;
        end
      end else begin
        finish_fail("unknown ring_out_valid");
      end
    end
  end

  // ring frames, sent and awaited from falling edges of ring_clk
  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_send(input logic [95:0] frame, input int length, output int idle_cycle);
    int index;
    for (index = 0; index < length; index++) begin
      ring_in_valid = 1;
      ring_in_data = frame[95 - 8 * index -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 8'h00;
    idle_cycle = ring_cycle;
    @(negedge ring_clk);
  endtask

  task automatic ring_await(input int idle_cycle, output logic [55:0] answer);
    int waited;
    int start;
    waited = 0;
    while (ring_frames.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 40) finish_fail($sformatf("no ring output for the frame whose idle cycle was ring cycle %0d", idle_cycle));
      if (finished) return;
    end
    answer = ring_frames.pop_front();
    start = ring_frame_cycles.pop_front();
    if (start != idle_cycle + 2)
      finish_fail($sformatf("ring output started at ring cycle %0d, expected %0d (two cycles after the input idle cycle %0d)",
                            start, idle_cycle + 2, idle_cycle));
  endtask

  task automatic ring_access(input logic [7:0] command, input logic [7:0] node, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] value);
    logic [55:0] answer;
    int idle_cycle;
    if (ring_frames.size() != 0) finish_fail($sformatf("unexpected ring output frame %014h", ring_frames[0]));
    ring_send({command, node, address, data, 40'h0}, 7, idle_cycle);
    ring_await(idle_cycle, answer);
    if (answer[55:32] !== {command | 8'h80, node, address})
      finish_fail($sformatf("ring answer %014h to frame %02h %02h %02h: wrong command, node or address", answer, command, node, address));
    if (command == COMMAND_WRITE && answer[31:0] !== data)
      finish_fail($sformatf("ring write of %08h to register %02h echoed %08h", data, address, answer[31:0]));
    value = answer[31:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(COMMAND_READ, NODE_ADDRESS, address, 32'h0, value);
  endtask

  task automatic ring_read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      finish_fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(COMMAND_WRITE, NODE_ADDRESS, address, data, value);
  endtask

  task automatic ring_forward(input logic [55:0] frame);
    logic [55:0] answer;
    int idle_cycle;
    if (ring_frames.size() != 0) finish_fail($sformatf("unexpected ring output frame %014h", ring_frames[0]));
    ring_send({frame, 40'h0}, 7, idle_cycle);
    ring_await(idle_cycle, answer);
    if (answer !== frame) finish_fail($sformatf("ring frame %014h was forwarded as %014h", frame, answer));
  endtask

  task automatic ring_expect_silence(input int cycles, input string what);
    ring_wait(cycles);
    if (ring_frames.size() != 0 || ring_assembly_length != 0)
      finish_fail($sformatf("ring output after %s", what));
  endtask

  task automatic ring_acquire();
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    @(negedge ring_clk);
  endtask

  task automatic ring_release();
    ring_lock = 0;
  endtask

  task automatic check_counters();
    ring_acquire();
    ring_wait(10);
    ring_read_expect(REGISTER_BURSTS_IN, expected_in, '1);
    ring_read_expect(REGISTER_BURSTS_OUT, bursts_received, '1);
    ring_read_expect(REGISTER_BURSTS_ABORTED, expected_aborted, '1);
    ring_release();
  endtask

  // reset pulses of the specification's minimum length
  task automatic core_reset_assert();
    core_reset_time = $realtime;
    core_rst_n = 0;
    if (egress_in_burst) egress_reset_seen = 1;
    expect_queue.delete();
    expect_sample_cycle.delete();
    open_burst = 0;
    open_beats = 0;
    expected_in = 0;
    expected_aborted = 0;
    bursts_received = 0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 8'h00;
    ring_control = CONTROL_RESET;
    core_config_known = 0;
  endtask

  task automatic check_in_reset(input bit core, input bit ring);
    #1;
    if (core && (in_ready !== 1'b0 || out_valid !== 1'b0))
      finish_fail($sformatf("in_ready %b out_valid %b 1 ns after core reset assertion", in_ready, out_valid));
    if (ring && ring_out_valid !== 1'b0)
      finish_fail($sformatf("ring_out_valid %b 1 ns after ring reset assertion", ring_out_valid));
    #(RESET_LENGTH - 1.0);
  endtask

  task automatic pulse_core_reset();
    core_reset_assert();
    check_in_reset(1, 0);
    core_rst_n = 1;
    arm_in_ready_deadline();
  endtask

  task automatic pulse_ring_reset();
    ring_reset_assert();
    check_in_reset(0, 1);
    ring_rst_n = 1;
  endtask

  task automatic pulse_both_resets();
    core_reset_assert();
    ring_reset_assert();
    ring_control = CONTROL_RESET;
    core_config_known = 1;
    check_in_reset(1, 1);
    core_rst_n = 1;
    ring_rst_n = 1;
    arm_in_ready_deadline();
  endtask

  // restart the ingress with new jobs at once, so that the first beat is offered while reset is still asserted
  task automatic restart_ingress_with(input int set, input int first_burst, input int count);
    int burst;
    restart_request = 1;
    job_queue.delete();
    for (burst = first_burst; burst < first_burst + count; burst++) job_queue.push_back(burst_segment(set, burst));
  endtask

  // a frame from the first ring cycle after a ring reset is answered whole or ignored whole
  task automatic ring_first_cycle_access();
    int idle_cycle;
    logic [55:0] answer;
    @(negedge ring_clk);
    ring_send({COMMAND_READ, NODE_ADDRESS, REGISTER_ID, 32'h0, 40'h0}, 7, idle_cycle);
    ring_wait(20);
    if (ring_assembly_length != 0 || ring_frames.size() > 1) finish_fail("ring output after a frame from the first cycle after ring reset");
    if (ring_frames.size() == 1) begin
      ring_await(idle_cycle, answer);
      if (answer !== {8'h81, NODE_ADDRESS, REGISTER_ID, ID_VALUE})
        finish_fail($sformatf("frame from the first cycle after ring reset answered %014h", answer));
      $display("ring: frame from the first cycle after ring reset was answered");
    end
  endtask

  // delay from a write of enable = 0 to the fall of in_ready, measured with no burst open and undone after
  real crossing_delay = 0.0;

  task automatic measure_crossing();
    int idle_cycle;
    real sent;
    logic [55:0] answer;
    if (ring_control != CONTROL_RESET || open_burst) finish_fail("bench: crossing measured with a burst open or CONTROL changed");
    while (in_ready !== 1'b1 && !finished) @(negedge core_clk);
    ring_acquire();
    ring_send({COMMAND_WRITE, NODE_ADDRESS, REGISTER_CONTROL, CONTROL_RESET & ~32'h1, 40'h0}, 7, idle_cycle);
    sent = $realtime;
    while (in_ready !== 1'b0 && !finished) begin
      @(negedge core_clk);
      if ($realtime - sent > 10.0 * RING_PERIOD - RING_PERIOD / 2.0 + 2.0 * core_period)
        finish_fail("CONTROL.enable = 0 took longer than 10 ring cycles after the write frame to reach in_ready");
    end
    crossing_delay = $realtime - sent;
    ring_await(idle_cycle, answer);
    ring_write(REGISTER_CONTROL, CONTROL_RESET);
    ring_release();
    while (in_ready !== 1'b1 && !finished) @(negedge core_clk);
    $display("crossing: CONTROL reached in_ready %0d core cycles after the falling ring edge that ends the write frame",
             int'(crossing_delay / core_period));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_beat(input int segment, input int beat);
    while (!(current_segment == segment && current_beat >= beat) && !finished) @(negedge core_clk);
  endtask

  task automatic wait_ingress_idle();
    while ((job_queue.size() > 0 || ingress_busy) && !finished) @(negedge core_clk);
  endtask

  // every expected burst received, and nothing more leaves for a while
  task automatic drain();
    wait_ingress_idle();
    while ((expect_queue.size() > 0 || (egress_in_burst && !egress_reset_seen)) && !finished) @(negedge core_clk);
    wait_core(300);
  endtask

  // the resets fall after time 0, so that their asynchronous assertion is an event from any start state
  task automatic start_up();
    core_rst_n = 1;
    ring_rst_n = 1;
    ring_in_valid = 0;
    ring_in_data = 8'h00;
    scan_en = 0;
    test_mode = 0;
    scan_in = 8'h00;
    out_ready = 1;
    #1.0;
    core_rst_n = 0;
    ring_rst_n = 0;
    #149.3;
    checks_on = 1;
    #100.0;
    core_rst_n = 1;
    ring_rst_n = 1;
    arm_in_ready_deadline();
    @(negedge core_clk);
    reset_release_cycle = core_cycle;
    ring_wait(4);
  endtask

  // the gmsk set 33 times over, so that every bit of the 16-bit burst counters below bit 8 is seen to rise
  task automatic run_gmsk();
    int set;
    load_set("gmsk", set);
    watchdog_cycles = core_cycle + 2000 + 33 * 2500 * set_segment_count[set];
    repeat (33) queue_set(set);
    drain();
    if (expected_in < 128) finish_fail($sformatf("bench: only %0d gmsk bursts completed", expected_in));
    check_counters();
  endtask

  task automatic plain_run(input string name);
    int set;
    load_set(name, set);
    watchdog_cycles = core_cycle + 2000 + 2500 * set_segment_count[set];
    queue_set(set);
    drain();
  endtask

  // runs
  task automatic run_workload();
    int set;
    int count;
    real interval;
    load_set("workload", set);
    watchdog_cycles = core_cycle + 2000 + 2500 * set_segment_count[set];
    queue_set(set);
    drain();
    count = first_cycles.size();
    if (count < 2) finish_fail("workload set has fewer than two bursts");
    if (count >= 5) interval = real'(first_cycles[count - 1] - first_cycles[2]) / real'(count - 3);
    else interval = real'(first_cycles[count - 1] - first_cycles[0]) / real'(count - 1);
    $display("FIGURE burst_interval_cycles %0d", int'(interval));
    if (interval > real'(INTERVAL_LIMIT)) finish_fail($sformatf("burst interval of %0.1f cycles, over the limit of %0d", interval, INTERVAL_LIMIT));
  endtask

  task automatic run_idle();
    int cycle;
    int count;
    watchdog_cycles = core_cycle + 6000;
    count = 0;
    for (cycle = 0; cycle < 4000; cycle++) begin
      @(negedge core_clk);
      if (in_ready !== 1'b1) count++;
    end
    $display("idle: in_ready was 0 in %0d of 4000 cycles", count);
    if (ring_frames.size() != 0 || ring_assembly_length != 0) finish_fail("ring output while the ring was idle");
    if (bursts_received_total != 0 || egress_in_burst) finish_fail("egress beats with no burst sent");
  endtask

  task automatic run_paced();
    pace_after_egress = 1;
    plain_run("paced");
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT) finish_fail($sformatf("latency of %0d cycles, over the limit of %0d", worst_latency, LATENCY_LIMIT));
  endtask

  task automatic run_mixed();
    gap_percent = 12;
    gap_longest = 6;
    long_gap_beat = 25 + 100;
    long_gap_cycles = 400;
    config_every_burst = 1;
    plain_run("mixed");
  endtask

  task automatic run_truncated();
    plain_run("truncated");
    check_counters();
    if (!open_burst) begin
      ring_acquire();
      ring_read_expect(REGISTER_STATUS, 32'h0, '1);
      ring_release();
    end
    $display("truncated: %0d bursts completed, %0d aborted, %0d sent", expected_in, expected_aborted, bursts_received);
  endtask

  // STATUS while the source holds a first beat that the ingress refuses
  int offer_taken_before = 0;

  task automatic read_status_offered(input logic [31:0] expected, input string what);
    logic [31:0] value;
    repeat (4) begin
      if (in_valid !== 1'b1 || in_first !== 1'b1 || in_ready !== 1'b0)
        finish_fail($sformatf("bench: in_valid %b in_first %b in_ready %b during the STATUS reads %s", in_valid, in_first,
                              in_ready, what));
      ring_read(REGISTER_STATUS, value);
      if (value !== expected) finish_fail($sformatf("STATUS reads %08h %s, expected %08h", value, what, expected));
    end
    if (first_cycles.size() != offer_taken_before) finish_fail({"the offered first beat was taken ", what});
  endtask

  task automatic withdraw_offer();
    restart_request = 1;
    job_queue.delete();
    while (in_valid !== 1'b0 && !finished) @(negedge core_clk);
  endtask

  task automatic run_backpressure();
    int set;
    int segment;
    int refused;
    int stall_end;
    ready_mode = 1;
    ready_percent = 60;
    first_stall_cycles = 2500;
    long_stall_per_mille = 2;
    load_set("workload", set);
    watchdog_cycles = core_cycle + 2000 + 2 * (INTERVAL_LIMIT + LATENCY_LIMIT) + 2500 * set_segment_count[set];
    queue_set(set);

    // the first stall is held until the next first beat has been refused for longer than one burst interval and the
    // latency limit together, by when both engines are done with the bursts taken and only the merge holds any
    while (first_stall_cycles > 0 && !finished) @(negedge core_clk);
    stall_end = ready_low_until;
    ready_low_until = watchdog_cycles;
    refused = 0;
    while (refused <= INTERVAL_LIMIT + LATENCY_LIMIT && !finished) begin
      @(negedge core_clk);
      if (in_valid === 1'b1 && in_first === 1'b1 && !open_burst && in_ready === 1'b0) refused++;
      else refused = 0;
    end
    segment = current_segment;
    if (current_beat != 0) finish_fail("bench: the refused beat is not the first of its segment");
    offer_taken_before = first_cycles.size();
    ring_acquire();
    read_status_offered(32'h8, "under back-pressure with no burst open");
    withdraw_offer();
    ring_wait(10);
    ring_read_expect(REGISTER_STATUS, 32'h8, '1);
    ring_release();
    $display("backpressure: %0d bursts taken before the ingress refused the next first beat", expected_in);

    // the refused burst and the rest of the set under random back-pressure
    ready_low_until = stall_end;
    for (; segment < set_segment_first[set] + set_segment_count[set]; segment++) job_queue.push_back(segment);
    drain();
    check_counters();
    ring_acquire();
    ring_read_expect(REGISTER_STATUS, 32'h0, '1);
    ring_release();
  endtask

  task automatic run_ring();
    int set;
    int first_segment;
    int second_segment;
    int burst;
    int count;
    int idle_cycle;
    logic [31:0] value;
    logic [31:0] enabled;

    load_set("ring", set);
    if (set_complete_count[set] < 2) finish_fail("ring set needs two complete bursts");
    watchdog_cycles = core_cycle + 12000 + 2500 * set_segment_count[set];
    ring_acquire();

    // reset values and unmapped addresses
    ring_read_expect(REGISTER_ID, ID_VALUE, '1);
    ring_read_expect(REGISTER_CONTROL, CONTROL_RESET, '1);
    ring_read_expect(REGISTER_STATUS, 32'h0, '1);
    ring_read_expect(REGISTER_BURSTS_IN, 32'h0, '1);
    ring_read_expect(REGISTER_BURSTS_OUT, 32'h0, '1);
    ring_read_expect(REGISTER_BURSTS_ABORTED, 32'h0, '1);
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h0, '1);
    ring_read_expect(8'h07, 32'h0, '1);
    ring_read_expect(8'hC3, 32'h0, '1);
    ring_write(8'h40, 32'hA5A5_5A5A);
    ring_read_expect(8'h40, 32'h0, '1);
    ring_write(REGISTER_ID, 32'hFFFF_FFFF);
    ring_read_expect(REGISTER_ID, ID_VALUE, '1);

    // frames for other nodes, answers and unknown commands pass unchanged
    ring_forward({COMMAND_READ, 8'h22, REGISTER_ID, 32'h0102_0304});
    ring_forward({COMMAND_WRITE, 8'h11, REGISTER_CONTROL, 32'h0000_0000});
    ring_forward({8'h82, NODE_ADDRESS, REGISTER_CONTROL, 32'h0000_0000});
    ring_forward({8'h81, NODE_ADDRESS, REGISTER_ID, 32'hDEAD_BEEF});
    ring_forward({8'h03, NODE_ADDRESS, REGISTER_CONTROL, 32'h0000_0000});
    ring_forward({8'h00, NODE_ADDRESS, REGISTER_CONTROL, 32'h0000_0000});
    ring_read_expect(REGISTER_CONTROL, CONTROL_RESET, '1);

    // frames back to back with one idle cycle between them
    ring_send({COMMAND_READ, NODE_ADDRESS, REGISTER_ID, 32'h0, 40'h0}, 7, idle_cycle);
    begin
      logic [55:0] answer;
      int second_idle;
      ring_send({COMMAND_READ, 8'h33, REGISTER_STATUS, 32'h5555_AAAA, 40'h0}, 7, second_idle);
      ring_await(idle_cycle, answer);
      if (answer !== {8'h81, NODE_ADDRESS, REGISTER_ID, ID_VALUE}) finish_fail($sformatf("back-to-back read answered %014h", answer));
      ring_await(second_idle, answer);
      if (answer !== {COMMAND_READ, 8'h33, REGISTER_STATUS, 32'h5555_AAAA}) finish_fail($sformatf("back-to-back frame forwarded as %014h", answer));
    end

    // short and long frames are dropped and counted
    ring_send({COMMAND_READ, NODE_ADDRESS, REGISTER_ID, 72'h0}, 3, idle_cycle);
    ring_expect_silence(16, "a 3-byte frame");
    ring_read_expect(REGISTER_STATUS, 32'h0000_0100, '1);
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h1, '1);
    ring_send({COMMAND_READ, NODE_ADDRESS, REGISTER_ID, 48'h0, 24'h0}, 9, idle_cycle);
    ring_expect_silence(16, "a 9-byte frame");
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h2, '1);
    ring_send({COMMAND_WRITE, 88'h0}, 1, idle_cycle);
    ring_read_expect(REGISTER_CONTROL, CONTROL_RESET, '1);
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h3, '1);

    // frame_error is cleared by writing one only
    ring_write(REGISTER_STATUS, 32'h0000_0000);
    ring_read_expect(REGISTER_STATUS, 32'h0000_0100, '1);
    ring_write(REGISTER_STATUS, 32'h0000_0100);
    ring_read_expect(REGISTER_STATUS, 32'h0000_0000, '1);
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h3, '1);

    // unlisted CONTROL bits read 0
    ring_write(REGISTER_CONTROL, 32'hFFFF_FFFF);
    ring_read_expect(REGISTER_CONTROL, CONTROL_FIELDS, '1);

    // configuration for the ring set, first with enable = 0 while the first beat is offered and refused
    enabled = control_value(segment_cfg[burst_segment(set, 0)], 1'b1);
    first_segment = burst_segment(set, 0);
    second_segment = burst_segment(set, 1);
    ring_write(REGISTER_CONTROL, enabled & ~32'h1);
    ring_control = enabled & ~32'h1;
    ring_wait(10);
    config_skip = 1;
    offer_taken_before = first_cycles.size();
    job_queue.push_back(first_segment);
    while (!(in_valid === 1'b1 && current_segment == first_segment) && !finished) @(negedge core_clk);
    read_status_offered(32'h0, "with CONTROL.enable = 0 and no burst open");
    withdraw_offer();
    ring_wait(10);
    ring_read_expect(REGISTER_STATUS, 32'h0, '1);
    config_skip = 0;
    ring_write(REGISTER_CONTROL, enabled);
    ring_read_expect(REGISTER_CONTROL, enabled, '1);
    ring_control = enabled;
    core_config_known = 1;
    ring_release();

    // enable cleared during a burst lets it complete and holds the next one
    if (control_value(segment_cfg[second_segment], 1'b1) != enabled) finish_fail("ring set: first two bursts need the same configuration");
    job_queue.push_back(first_segment);
    wait_beat(first_segment, 20);
    ring_acquire();
    ring_write(REGISTER_CONTROL, enabled & ~32'h1);
    ring_control = enabled & ~32'h1;
    ring_release();
    count = 0;
    while (ingress_busy || job_queue.size() > 0) begin
      @(negedge core_clk);
      count++;
      if (count > 2000) finish_fail("the burst in progress did not complete after CONTROL.enable was cleared");
    end
    wait_core(5);
    config_skip = 1;
    count = first_cycles.size();
    job_queue.push_back(second_segment);
    repeat (200) begin
      @(negedge core_clk);
      if (in_ready !== 1'b0) finish_fail($sformatf("in_ready %b between bursts with CONTROL.enable = 0", in_ready));
    end
    if (first_cycles.size() != count) finish_fail("in_first accepted with CONTROL.enable = 0");
    ring_acquire();
    ring_write(REGISTER_CONTROL, enabled);
    ring_control = enabled;
    ring_release();
    while (first_cycles.size() == count && !finished) @(negedge core_clk);
    config_skip = 0;

    // busy flags while both engines work on the second burst
    wait_core(600);
    ring_acquire();
    ring_read(REGISTER_STATUS, value);
    if (value[2:1] !== 2'b11) finish_fail($sformatf("STATUS %08h while both engines hold a burst, expected busy fwd and bwd", value));
    ring_release();

    // the rest of the set, with reads while bursts are in flight
    for (burst = 2; burst < set_burst_count[set]; burst++) job_queue.push_back(burst_segment(set, burst));
    ring_acquire();
    ring_read_expect(REGISTER_ID, ID_VALUE, '1);
    ring_forward({COMMAND_WRITE, 8'h7F, REGISTER_CONTROL, 32'h1234_5678});
    ring_release();
    drain();
    check_counters();
    ring_acquire();
    ring_read_expect(REGISTER_STATUS, 32'h0, '1);
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h3, '1);
    ring_release();
  endtask

  task automatic run_reset_core();
    int set;
    int count;
    load_set("ring", set);
    count = set_complete_count[set];
    if (count < 2) finish_fail("ring set needs two complete bursts");
    if (control_value(segment_cfg[burst_segment(set, 0)], 1'b1) == CONTROL_RESET)
      finish_fail("reset_core needs ring bursts with a configuration other than the reset one");
    watchdog_cycles = core_cycle + 4000 + 3 * 2500 * count;
    restart_ingress_with(set, 0, count);

    // mid-ingress, with the second burst arriving and the first in the engines
    wait_beat(burst_segment(set, 1), 100);
    #(0.37 + 0.01 * real'(test_draw(80)) * core_period);
    restart_ingress_with(set, 0, count);
    pulse_core_reset();

    // mid-egress of the first resent burst, which waited for the resent CONTROL
    while (!(egress_in_burst && egress_beat >= 10) && !finished) @(negedge core_clk);
    #(0.37 + 0.01 * real'(test_draw(80)) * core_period);
    restart_ingress_with(set, 0, count);
    pulse_core_reset();

    // a core reset after every egress beat of one burst, the monitor keeping its state through each reset
    for (int cut = 1; cut < egress_length[segment_egress[burst_segment(set, 0)]]; cut++) begin
      watchdog_cycles = core_cycle + 4000 + 3 * 2500 * count;
      while (!(egress_in_burst && !egress_reset_seen && egress_beat >= cut) && !finished) @(negedge core_clk);
      #(0.37 + 0.01 * real'(test_draw(80)) * core_period);
      restart_ingress_with(set, 0, 1);
      pulse_core_reset();
    end
    // The last resend puts each burst into the bank that held the other one, because a burst taken before its own
    // header is stored would run on the cut burst's header and still match when both are the same burst.
    watchdog_cycles = core_cycle + 4000 + 3 * 2500 * count;
    restart_ingress_with(set, 1, count - 1);
    job_queue.push_back(burst_segment(set, 0));
    pulse_core_reset();

    drain();
    if (partial_discards < 2) finish_fail("bench: fewer partial bursts were cut than the mid-egress resets");
    check_counters();
    ring_acquire();
    ring_read_expect(REGISTER_CONTROL, ring_control, '1);
    ring_release();

    // test_mode takes the core reset straight from the port, past its synchronizer
    while (in_ready !== 1'b1 && !finished) @(negedge core_clk);
    test_mode = 1;
    wait_core(2);
    #(0.37 * core_period);
    pulse_core_reset();
    wait_core(2);
    test_mode = 0;
    drain();
  endtask

  task automatic run_reset_ring();
    int ring_set;
    int work_set;
    int idle_cycle;
    int index;
    real moment;
    ring_set = 0;
    work_set = 0;
    load_set("ring", ring_set);
    load_set("workload", work_set);
    if (control_value(segment_cfg[burst_segment(work_set, 0)], 1'b1) != CONTROL_RESET)
      finish_fail("reset_ring needs workload bursts with the CONTROL reset configuration");
    if (control_value(segment_cfg[burst_segment(ring_set, 0)], 1'b1) == CONTROL_RESET)
      finish_fail("reset_ring needs ring bursts with a configuration other than the reset one");
    watchdog_cycles = core_cycle + 20000;
    measure_crossing();
    job_queue.push_back(burst_segment(ring_set, 0));
    job_queue.push_back(burst_segment(ring_set, 1));
    job_queue.push_back(burst_segment(work_set, 0));

    // mid-frame, three bytes into a CONTROL write while the second ring burst arrives
    wait_beat(burst_segment(ring_set, 1), 60);
    ring_acquire();
    for (index = 0; index < 3; index++) begin
      ring_in_valid = 1;
      ring_in_data = index == 0 ? COMMAND_WRITE : index == 1 ? NODE_ADDRESS : REGISTER_CONTROL;
      @(negedge ring_clk);
    end
    ring_in_data = 8'h00;
    #(0.37 + 0.01 * real'(test_draw(2000)));
    pulse_ring_reset();
    ring_first_cycle_access();
    ring_read_expect(REGISTER_CONTROL, CONTROL_RESET, '1);
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h0, '1);
    core_config_known = 1;
    ring_release();

    // mid-handshake, while CONTROL crosses to the core
    wait_beat(burst_segment(work_set, 0), 60);
    ring_acquire();
    ring_send({COMMAND_WRITE, NODE_ADDRESS, REGISTER_CONTROL, control_value(8'h31, 1'b1), 40'h0}, 7, idle_cycle);
    moment = crossing_delay - 4.0 * core_period + 0.37;
    if (moment < 0.37) moment = 0.37;
    #(moment);
    pulse_ring_reset();
    ring_frames.delete();
    ring_first_cycle_access();
    ring_read_expect(REGISTER_CONTROL, CONTROL_RESET, '1);
    core_config_known = 1;
    ring_release();

    // CONTROL is resent for the ring set and back to the reset value for the workload
    job_queue.push_back(burst_segment(ring_set, 2 < set_burst_count[ring_set] ? 2 : 0));
    job_queue.push_back(burst_segment(work_set, 1 < set_burst_count[work_set] ? 1 : 0));
    drain();
    check_counters();
  endtask

  task automatic run_reset_both();
    int ring_set;
    int work_set;
    int offset;
    int idle_cycle;
    real moment;
    ring_set = 0;
    work_set = 0;
    load_set("ring", ring_set);
    load_set("workload", work_set);
    if (control_value(segment_cfg[burst_segment(work_set, 0)], 1'b1) != CONTROL_RESET)
      finish_fail("reset_both needs workload bursts with the CONTROL reset configuration");
    watchdog_cycles = core_cycle + 30000;

    // random moment in mid-traffic
    job_queue.push_back(burst_segment(work_set, 0));
    job_queue.push_back(burst_segment(work_set, 1 < set_burst_count[work_set] ? 1 : 0));
    wait_core(300 + test_draw(1400));
    ring_acquire();
    #(0.37 + 0.01 * real'(test_draw(2000)));
    restart_ingress_with(work_set, 0, 1);
    pulse_both_resets();
    ring_first_cycle_access();
    ring_read_expect(REGISTER_CONTROL, CONTROL_RESET, '1);
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h0, '1);
    ring_release();
    drain();
    check_counters();

    // each core cycle offset of a CONTROL crossing, from request to acknowledge
    // enable = 0 in flight must not survive the resets
    measure_crossing();
    for (offset = -12; offset <= 13; offset++) begin
      ring_acquire();
      ring_send({COMMAND_WRITE, NODE_ADDRESS, REGISTER_CONTROL, CONTROL_RESET & ~32'h1, 40'h0}, 7, idle_cycle);
      moment = crossing_delay + real'(offset) * core_period + 0.37;
      if (moment < 0.37) moment = 0.37;
      #(moment);
      pulse_both_resets();
      ring_frames.delete();
      ring_first_cycle_access();
      ring_read_expect(REGISTER_CONTROL, CONTROL_RESET, '1);
      ring_wait(12);
      if (in_ready !== 1'b1) finish_fail($sformatf("in_ready %b after both resets at offset %0d of a transfer of CONTROL.enable = 0", in_ready, offset));
      ring_release();
    end
    ring_acquire();
    ring_read_expect(REGISTER_FRAME_ERRORS, 32'h0, '1);
    ring_release();

    // a ring write and a burst afterwards
    job_queue.push_back(burst_segment(ring_set, 0));
    drain();
    check_counters();
  endtask

  initial begin : main
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ingress_random = next_random(32'h9E37_79B9 ^ seed);
    egress_random = next_random(32'h85EB_CA6B ^ (seed * 3));
    test_random = next_random(32'hC2B2_AE35 ^ (seed * 7));
    $display("bench: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    start_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "paced": run_paced();
      "mixed": run_mixed();
      "gmsk": run_gmsk();
      "truncated": run_truncated();
      "backpressure": run_backpressure();
      "saturate": plain_run("saturate");
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      default: finish_fail({"unknown test ", test_name});
    endcase
    if (ring_frames.size() != 0) finish_fail($sformatf("unexpected ring output frame %014h", ring_frames[0]));
    $display("egress: %0d bursts and %0d beats checked, %0d stalled cycles held, %0d partial bursts discarded",
             bursts_received_total, beats_checked, holds_checked, partial_discards);
    finish_pass();
  end

endmodule
