`timescale 1ns/1ps

module handshake_reset_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_LENGTH = 100.0;

  localparam logic [7:0] NODE_ADDRESS = 8'h10;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] REGISTER_BURSTS_IN = 8'h03;
  localparam logic [15:0] BURSTS_IN_COUNT = 16'h00A5;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [3:0]  st_busy = '0;
  logic        ev_burst_in = 1'b0;
  logic        ev_burst_out = 1'b0;
  logic        ev_burst_abort = 1'b0;
  logic        cfg_enable;
  logic [2:0]  cfg_llr_shift;
  logic [3:0]  cfg_rel_cap;
  logic        clk_ingress;
  logic        clk_fwd;
  logic        clk_bwd;
  logic        clk_merge;
  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic        hs_core_rst_n;
  logic        hs_ring_rst_n;

  int          errors = 0;
  int          offsets = 0;
  int          stray_changes = 0;
  bit          checks_on = 1'b0;
  string       phase = "start-up";
  real         core_edge = -1.0;
  real         ring_edge = -1.0;
  real         core_reset_fall = -1.0;
  real         ring_reset_fall = -1.0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // wired as in the block
  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .en_ingress      (1'b0),
    .en_fwd          (1'b0),
    .en_bwd          (1'b0),
    .en_merge        (1'b0),
    .clk_ingress     (clk_ingress),
    .clk_fwd         (clk_fwd),
    .clk_bwd         (clk_bwd),
    .clk_merge       (clk_merge),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .hs_core_rst_n   (hs_core_rst_n),
    .hs_ring_rst_n   (hs_ring_rst_n)
  );

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .hs_core_rst_n  (hs_core_rst_n),
    .hs_ring_rst_n  (hs_ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_enable     (cfg_enable),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_rel_cap    (cfg_rel_cap),
    .st_busy        (st_busy),
    .ev_burst_in    (ev_burst_in),
    .ev_burst_out   (ev_burst_out),
    .ev_burst_abort (ev_burst_abort)
  );

  // handshake flops by clock domain
  wire [68:0] ring_side = {
    hs_ring_rst_n,
    u_node.u_config_sync.dirty_q,
    u_node.u_config_sync.req_q,
    u_node.u_config_sync.hold_enable_q,
    u_node.u_config_sync.hold_llr_shift_q,
    u_node.u_config_sync.hold_rel_cap_q,
    u_node.u_config_sync.u_ack_sync.stage1_q,
    u_node.u_config_sync.u_ack_sync.stage2_q,
    u_node.u_status_sync.u_req_sync.stage1_q,
    u_node.u_status_sync.u_req_sync.stage2_q,
    u_node.u_status_sync.req_late_q,
    u_node.u_status_sync.ack_q,
    u_node.u_status_sync.busy_q,
    u_node.u_status_sync.in_q,
    u_node.u_status_sync.out_q,
    u_node.u_status_sync.aborted_q
  };

  wire [67:0] core_side = {
    hs_core_rst_n,
    u_node.u_config_sync.u_req_sync.stage1_q,
    u_node.u_config_sync.u_req_sync.stage2_q,
    u_node.u_config_sync.req_late_q,
    u_node.u_config_sync.ack_q,
    u_node.u_config_sync.enable_q,
    u_node.u_config_sync.llr_shift_q,
    u_node.u_config_sync.rel_cap_q,
    u_node.u_status_sync.u_ack_sync.stage1_q,
    u_node.u_status_sync.u_ack_sync.stage2_q,
    u_node.u_status_sync.req_q,
    u_node.u_status_sync.hold_busy_q,
    u_node.u_status_sync.hold_in_q,
    u_node.u_status_sync.hold_out_q,
    u_node.u_status_sync.hold_aborted_q
  };

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge ring_clk) ring_edge = $realtime;
  always @(negedge core_rst_n) core_reset_fall = $realtime;
  always @(negedge ring_rst_n) ring_reset_fall = $realtime;

  // a flop may change at an edge of its own clock, or at once when its own domain's reset falls
  string       stray_phase = "";
  int          stray_offsets = 0;

  task automatic stray(input string side, input real last_edge);
    stray_changes++;
    if (stray_phase != phase) begin
      stray_phase = phase;
      stray_offsets++;
      $display("FAIL %s: a %s handshake flop changed at %0.2f ns, %0.2f ns after its clock edge", phase, side,
               $realtime, $realtime - last_edge);
    end
  endtask

  always @(ring_side) begin
    if (checks_on && $realtime != ring_edge && $realtime != ring_reset_fall) begin
      stray("ring-side", ring_edge);
    end
  end

  always @(core_side) begin
    if (checks_on && $realtime != core_edge && $realtime != core_reset_fall) begin
      stray("core-side", core_edge);
    end
  end

  // ring answers, assembled at falling edges
  logic [55:0] answers [$];
  logic [55:0] assembly = '0;
  int          assembly_length = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      assembly = {assembly[47:0], ring_out_data};
      assembly_length++;
    end else if (assembly_length != 0) begin
      if (assembly_length == 7) begin
        answers.push_back(assembly);
      end
      assembly_length = 0;
    end
  end

  // a frame from falling edges; first_sample is the rising edge that takes byte 0
  task automatic send_read(input logic [7:0] address, output real first_sample);
    logic [55:0] frame;
    frame = {COMMAND_READ, NODE_ADDRESS, address, 32'h0};
    @(negedge ring_clk);
    first_sample = $realtime + RING_PERIOD / 2.0;
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[55 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic await_answer(input logic [7:0] address, output logic [31:0] value);
    int waited;
    waited = 0;
    while (answers.size() == 0 && waited < 30) begin
      @(negedge ring_clk);
      waited++;
    end
    if (answers.size() == 0) begin
      $display("FAIL %s: no answer to the read of register %02h", phase, address);
      errors++;
      value = 'x;
    end else begin
      logic [55:0] answer;
      answer = answers.pop_front();
      if (answer[55:32] !== {COMMAND_READ | 8'h80, NODE_ADDRESS, address}) begin
        $display("FAIL %s: answer %014h to the read of register %02h", phase, answer, address);
        errors++;
      end
      value = answer[31:0];
    end
  endtask

  task automatic read_expect(input string what, input logic [7:0] address, input logic [31:0] expected);
    real first_sample;
    logic [31:0] value;
    send_read(address, first_sample);
    await_answer(address, value);
    if (value !== expected) begin
      $display("FAIL %s, %s: register %02h reads %08h, expected %08h", phase, what, address, value, expected);
      errors++;
    end
  endtask

  // burst events, one every other core cycle
  task automatic count_bursts();
    @(negedge core_clk);
    st_busy = 4'b1011;
    for (int i = 0; i < int'(BURSTS_IN_COUNT); i++) begin
      ev_burst_in = 1'b1;
      ev_burst_out = i < 60;
      ev_burst_abort = i < 12;
      @(negedge core_clk);
      ev_burst_in = 1'b0;
      ev_burst_out = 1'b0;
      ev_burst_abort = 1'b0;
      @(negedge core_clk);
    end
    repeat (12) @(negedge ring_clk);
    read_expect("after the events", REGISTER_BURSTS_IN, {16'h0, BURSTS_IN_COUNT});
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    st_busy = '0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
  endtask

  // core reset alone at an offset from the edge that takes byte 0 of a BURSTS_IN read
  // The answer carries the count from some cycle between the address byte and the first answer byte, and the count
  // reads 0 from the assertion of the reset.
  task automatic core_reset_during_read(input real offset);
    real first_sample;
    real moment;
    logic [31:0] value;
    phase = $sformatf("core reset %0.2f ns after the edge that takes byte 0 of a read", offset);
    count_bursts();
    @(negedge ring_clk);
    fork
      send_read(REGISTER_BURSTS_IN, first_sample);
      begin
        #(1.5 * RING_PERIOD + offset);
        moment = $realtime;
        pulse_core_reset();
      end
    join
    await_answer(REGISTER_BURSTS_IN, value);
    if (moment < first_sample + RING_PERIOD) begin
      if (value !== 32'h0) begin
        $display("FAIL %s: BURSTS_IN answered %08h, expected 0", phase, value);
        errors++;
      end
    end else if (moment > first_sample + 9.0 * RING_PERIOD) begin
      if (value !== {16'h0, BURSTS_IN_COUNT}) begin
        $display("FAIL %s: BURSTS_IN answered %08h, expected %08h", phase, value, BURSTS_IN_COUNT);
        errors++;
      end
    end else if (value !== 32'h0 && value !== {16'h0, BURSTS_IN_COUNT}) begin
      $display("FAIL %s: BURSTS_IN answered %08h, expected %08h or 0", phase, value, BURSTS_IN_COUNT);
      errors++;
    end
    repeat (12) @(negedge ring_clk);
    read_expect("after the reset", REGISTER_BURSTS_IN, 32'h0);
    offsets++;
  endtask

  // ring reset alone at an offset from a falling ring edge; the core counters survive it
  task automatic ring_reset_at(input real offset);
    phase = $sformatf("ring reset %0.2f ns after a falling ring edge", offset);
    @(negedge ring_clk);
    #(offset);
    pulse_ring_reset();
    repeat (12) @(negedge ring_clk);
    read_expect("after the reset", REGISTER_BURSTS_IN, {16'h0, BURSTS_IN_COUNT});
    offsets++;
  endtask

  initial begin
    #1.0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(negedge ring_clk);
    checks_on = 1'b1;
    read_expect("after start-up", REGISTER_BURSTS_IN, 32'h0);

    for (int k = 0; k < 44; k++) begin
      core_reset_during_read(-60.0 + 0.37 + 13.3 * real'(k));
    end

    count_bursts();
    for (int k = 0; k < 21; k++) begin
      ring_reset_at(0.37 + 7.13 * real'(k));
    end

    if (stray_changes != 0) begin
      $display("FAIL %0d handshake flop changes away from their own clock edges, at %0d reset offsets", stray_changes,
               stray_offsets);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS handshake_reset_tb: %0d reset offsets", offsets);
    end else begin
      $display("TEST FAIL handshake_reset_tb: %0d errors in %0d reset offsets", errors, offsets);
      $fatal(1, "handshake_reset_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "handshake_reset_tb watchdog");
  end

endmodule
