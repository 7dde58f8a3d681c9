`timescale 1ns/1ps

module config_sync_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_LENGTH = 100.0;

  // configurations as {enable, llr_shift, rel_cap}
  localparam logic [7:0] RING_RESET_VALUE = {1'b1, 3'd0, 4'd15};
  localparam logic [7:0] OLD_VALUE = {1'b1, 3'd5, 4'd9};
  localparam logic [7:0] NEW_VALUE = {1'b1, 3'd2, 4'd4};

  logic       ring_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       hs_ring_rst_n = 1'b0;
  logic       hs_core_rst_n = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [7:0] ring_control = RING_RESET_VALUE;
  logic       control_enable;
  logic [2:0] control_llr_shift;
  logic [3:0] control_rel_cap;
  logic       control_written = 1'b0;
  logic       cfg_enable;
  logic [2:0] cfg_llr_shift;
  logic [3:0] cfg_rel_cap;

  int         errors = 0;
  int         cuts = 0;
  real        core_edge = 0.0;
  bit         watch = 1'b0;
  logic [7:0] allowed [$];
  string      phase = "";

  config_sync dut (.*);

  assign {control_enable, control_llr_shift, control_rel_cap} = ring_control;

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

  always @(posedge core_clk) core_edge = $realtime;

  function automatic logic [7:0] core_copy();
    return {cfg_enable, cfg_llr_shift, cfg_rel_cap};
  endfunction

  function automatic string describe(input logic [7:0] value);
    return $sformatf("enable %b llr_shift %0d rel_cap %0d", value[7], value[6:4], value[3:0]);
  endfunction

  // every value that the core copy takes while watched must be one that was written whole
  logic [7:0] last_copy = '0;

  always @(posedge core_clk) begin
    #0.5;
    if (watch && core_copy() !== last_copy && !(core_copy() inside {allowed})) begin
      $display("FAIL %s: core copy %s at %0.2f ns", phase, describe(core_copy()), $realtime);
      errors++;
    end
    last_copy = core_copy();
  end

  task automatic check_copy(input string what, input logic [7:0] expected);
    if (core_copy() !== expected) begin
      $display("FAIL %s: core copy %s, expected %s at %0.2f ns", what, describe(core_copy()), describe(expected),
               $realtime);
      errors++;
    end
  endtask

  // control_written for one ring cycle, as the ring registers give it after a CONTROL write
  task automatic write_control(input logic [7:0] value);
    @(negedge ring_clk);
    ring_control = value;
    control_written = 1'b1;
    @(negedge ring_clk);
    control_written = 1'b0;
  endtask

  task automatic settle(input string what, input logic [7:0] expected);
    repeat (10) @(negedge ring_clk);
    check_copy(what, expected);
  endtask

  // the ring registers return to their reset value with the ring reset
  task automatic ring_side_reset();
    hs_ring_rst_n = 1'b0;
    ring_control = RING_RESET_VALUE;
  endtask

  // each handshake reset ends at a falling edge of its own clock, after the minimum length
  task automatic release_handshake();
    #(RESET_LENGTH);
    @(negedge ring_clk);
    hs_ring_rst_n = 1'b1;
    @(negedge core_clk);
    hs_core_rst_n = 1'b1;
  endtask

  // case A: a write whose request arrives in core cycle t, with the hold registers cleared ring_before ns ahead of
  // the core edge that ends cycle t and the request and acknowledge cleared core_after ns after it
  task automatic cut_write(input real ring_before, input real core_after);
    real edge_time;
    phase = $sformatf("write cut %0.2f ns before and %0.2f ns after the loading edge", ring_before, core_after);
    write_control(OLD_VALUE);
    settle({phase, ", old value"}, OLD_VALUE);
    allowed = '{OLD_VALUE, NEW_VALUE, RING_RESET_VALUE};
    watch = 1'b1;
    write_control(NEW_VALUE);
    do begin
      @(posedge core_clk);
      #0.01;
    end while (!dut.arrive);
    if (dut.req_core !== 1'b1 || dut.ack_q !== 1'b0) begin
      $display("FAIL %s: bench expected req_core 1 and ack_q 0, saw %b %b", phase, dut.req_core, dut.ack_q);
      errors++;
    end
    edge_time = core_edge + CORE_PERIOD;
    #(edge_time - ring_before - $realtime);
    ring_side_reset();
    #(ring_before + core_after);
    hs_core_rst_n = 1'b0;
    #0.5;
    if (!(core_copy() inside {OLD_VALUE, NEW_VALUE})) begin
      $display("FAIL %s: core copy %s after the loading edge, expected %s or %s", phase, describe(core_copy()),
               describe(OLD_VALUE), describe(NEW_VALUE));
      errors++;
    end
    release_handshake();
    watch = 1'b0;
    settle({phase, ", resend"}, RING_RESET_VALUE);
    cuts++;
  endtask

  // case B: no write in flight and the resend done, the hold registers cleared first and the request and
  // acknowledge core_after ns later
  // CONTROL is left as it is, so that the hold registers can only take the value already sent.
  task automatic cut_idle(input real ring_before, input real core_after);
    real edge_time;
    phase = $sformatf("idle cut %0.2f ns before a core edge, request and acknowledge %0.2f ns later", ring_before,
                      core_after);
    // two writes, so that request and acknowledge stand at 1 as after a resend
    write_control(OLD_VALUE);
    settle({phase, ", old value"}, OLD_VALUE);
    write_control(OLD_VALUE);
    settle({phase, ", old value again"}, OLD_VALUE);
    if (dut.req_core !== 1'b1 || dut.ack_q !== 1'b1) begin
      $display("FAIL %s: bench expected req_core and ack_q at 1, saw %b %b", phase, dut.req_core, dut.ack_q);
      errors++;
    end
    allowed = '{OLD_VALUE};
    watch = 1'b1;
    @(posedge core_clk);
    #0.01;
    edge_time = core_edge + CORE_PERIOD;
    #(edge_time - ring_before - $realtime);
    hs_ring_rst_n = 1'b0;
    #(core_after);
    hs_core_rst_n = 1'b0;
    #(RESET_LENGTH);
    check_copy({phase, ", during the resets"}, OLD_VALUE);
    release_handshake();
    settle({phase, ", resend"}, OLD_VALUE);
    watch = 1'b0;
    cuts++;
  endtask

  initial begin
    // start-up: the core copy takes the ring's value once every reset has ended
    #1.0;
    ring_control = RING_RESET_VALUE;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    release_handshake();
    settle("start-up resend", RING_RESET_VALUE);

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        cut_write(0.1 + 3.2 * real'(i), 0.05 + 6.3 * real'(j));
      end
    end

    for (int k = 0; k <= 18; k++) begin
      cut_idle(0.1, 0.15 + 2.5 * real'(k));
    end

    if (errors == 0) begin
      $display("TEST PASS config_sync_tb: %0d cuts", cuts);
    end else begin
      $display("TEST FAIL config_sync_tb: %0d errors in %0d cuts", errors, cuts);
      $fatal(1, "config_sync_tb failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "config_sync_tb watchdog");
  end

endmodule
