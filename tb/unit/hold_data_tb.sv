`timescale 1ns/1ps

// Held data of the configuration and status handshakes across resets, with clock_reset and ring_node wired as in the
// block. The held data may change only at an edge that sends a request, with the sending half out of reset. After a
// ring reset with no write in flight, the core half takes no request until the resend, so the core copy of CONTROL
// keeps its value until then. The ring reset reaches the ring node and the reset synchronizers through wires whose
// delays the bench sets, so that the cleared request and the ring's synchronized reset can reach the core's two
// synchronizers on either side of a core edge.
module hold_data_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_LENGTH = 100.0;
  // rising ring edges come 30 ps before rising core edges
  localparam real RING_START = 4.97;

  localparam logic [7:0] NODE_ADDRESS = 8'h10;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  // core copies as {enable, llr_shift, rel_cap}
  localparam logic [7:0] RESET_COPY = {1'b1, 3'd0, 4'd15};

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_rst_node_n = 1'b0;
  logic        ring_rst_sync_in_n = 1'b0;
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

  // wire delays from the ring reset port: to the ring node's resets and to the reset synchronizers
  real         node_wire = 0.0;
  real         sync_wire = 0.0;

  int          errors = 0;
  int          cases = 0;
  int          failed_cases = 0;
  int          errors_before = 0;
  bit          checks_on = 1'b0;
  bit          quiet_window = 1'b0;
  string       phase = "start-up";

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(ring_rst_n) ring_rst_node_n <= #(node_wire) ring_rst_n;
  always @(ring_rst_n) ring_rst_sync_in_n <= #(sync_wire) ring_rst_n;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_sync_in_n),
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

  // the ring node's resets fall as its own wire from the port brings the fall, and rise as the synchronizers release
  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n && ring_rst_node_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .hs_core_rst_n  (hs_core_rst_n),
    .hs_ring_rst_n  (hs_ring_rst_n && ring_rst_node_n),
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

  wire [7:0] config_hold = {
    u_node.u_config_sync.hold_enable_q,
    u_node.u_config_sync.hold_llr_shift_q,
    u_node.u_config_sync.hold_rel_cap_q
  };
  wire [51:0] status_hold = {
    u_node.u_status_sync.hold_busy_q,
    u_node.u_status_sync.hold_in_q,
    u_node.u_status_sync.hold_out_q,
    u_node.u_status_sync.hold_aborted_q
  };
  wire       config_req = u_node.u_config_sync.req_q;
  wire       status_req = u_node.u_status_sync.req_q;
  wire [7:0] core_copy = {cfg_enable, cfg_llr_shift, cfg_rel_cap};

  function automatic string describe(input logic [7:0] value);
    return $sformatf("enable %b llr_shift %0d rel_cap %0d", value[7], value[6:4], value[3:0]);
  endfunction

  // the held data change only at a sending edge of their own clock, with the sending half out of reset
  real ring_edge = -1.0;
  real core_edge = -1.0;
  int  config_faults = 0;
  int  status_faults = 0;

  task automatic hold_fault(input string handshake, input string what);
    if (handshake == "configuration") begin
      config_faults++;
    end else begin
      status_faults++;
    end
    if (config_faults + status_faults <= 10) begin
      $display("FAIL %s: %s held data %s at %0.2f ns", phase, handshake, what, $realtime);
    end
    errors++;
  endtask

  always @(posedge ring_clk) begin
    logic [7:0] hold_before;
    logic       req_before;
    logic       reset_before;
    ring_edge = $realtime;
    hold_before = config_hold;
    req_before = config_req;
    reset_before = hs_ring_rst_n && ring_rst_node_n;
    #0.01;
    if (checks_on && config_hold !== hold_before) begin
      if (config_req === req_before) begin
        hold_fault("configuration", "changed at an edge that sent no request");
      end else if (reset_before !== 1'b1) begin
        hold_fault("configuration", "changed at an edge with the ring half in reset");
      end
    end
  end

  always @(posedge core_clk) begin
    logic [51:0] hold_before;
    logic        req_before;
    logic        reset_before;
    core_edge = $realtime;
    hold_before = status_hold;
    req_before = status_req;
    reset_before = hs_core_rst_n;
    #0.01;
    if (checks_on && status_hold !== hold_before) begin
      if (status_req === req_before) begin
        hold_fault("status", "changed at an edge that sent no request");
      end else if (reset_before !== 1'b1) begin
        hold_fault("status", "changed at an edge with the core half in reset");
      end
    end
  end

  always @(config_hold) begin
    if (checks_on && $realtime != ring_edge) begin
      hold_fault("configuration", "changed away from a ring edge");
    end
  end

  always @(status_hold) begin
    if (checks_on && $realtime != core_edge) begin
      hold_fault("status", "changed away from a core edge");
    end
  end

  // from a ring reset with no write in flight until the resend is sent, the core half takes no request
  always @(posedge core_clk) begin
    if (quiet_window && core_rst_n && u_node.u_config_sync.arrive === 1'b1) begin
      $display("FAIL %s: the core half took a request at %0.2f ns, before the resend, copy %s before the edge", phase,
               $realtime, describe(core_copy));
      errors++;
    end
  end

  // a write frame from falling edges; the answer is not read
  task automatic write_control(input logic [31:0] value);
    logic [55:0] frame;
    frame = {COMMAND_WRITE, NODE_ADDRESS, REGISTER_CONTROL, value};
    @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[55 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (16) @(negedge ring_clk);
  endtask

  function automatic logic [7:0] copy_of(input logic [31:0] control);
    return {control[0], control[6:4], control[11:8]};
  endfunction

  task automatic check_copy(input string what, input logic [7:0] expected);
    if (core_copy !== expected) begin
      $display("FAIL %s, %s: core copy %s, expected %s at %0.2f ns", phase, what, describe(core_copy),
               describe(expected), $realtime);
      errors++;
    end
  endtask

  // Ring reset alone, offset ns after a rising ring edge, with two writes done so that the request and acknowledge
  // stand at 1. The core copy keeps the second value through the reset and takes CONTROL's reset value from the
  // resend.
  task automatic ring_reset_at(input real offset, input logic [31:0] first, input logic [31:0] second);
    logic [7:0] kept;
    errors_before = errors;
    phase = $sformatf("ring reset %0.2f ns after a ring edge, wires %0.1f / %0.1f ns, CONTROL %08h", offset, node_wire,
                      sync_wire, second);
    write_control(first);
    write_control(second);
    kept = copy_of(second);
    check_copy("before the reset", kept);
    if (config_req !== 1'b1 || u_node.u_config_sync.ack_q !== 1'b1) begin
      $display("FAIL %s: bench expected request and acknowledge at 1, saw %b %b", phase, config_req,
               u_node.u_config_sync.ack_q);
      errors++;
    end
    @(posedge ring_clk);
    #(offset);
    quiet_window = 1'b1;
    ring_rst_n = 1'b0;
    fork
      begin
        #(RESET_LENGTH);
        ring_rst_n = 1'b1;
      end
      begin
        // the core copy stays as it was until the resend is sent
        @(posedge ring_rst_n);
        @(config_req);
        quiet_window = 1'b0;
      end
      begin
        while (quiet_window) begin
          @(posedge core_clk);
          #0.5;
          if (quiet_window && core_copy !== kept) begin
            $display("FAIL %s: core copy %s during the ring reset at %0.2f ns, expected %s", phase,
                     describe(core_copy), $realtime, describe(kept));
            errors++;
          end
        end
      end
    join
    repeat (12) @(negedge ring_clk);
    check_copy("after the resend", RESET_COPY);
    cases++;
    failed_cases += int'(errors != errors_before);
  endtask

  // burst events, one every other core cycle, so that the status snapshots change
  task automatic count_bursts(input int count);
    @(negedge core_clk);
    st_busy = 4'b1011;
    for (int i = 0; i < count; i++) begin
      ev_burst_in = 1'b1;
      ev_burst_out = i[0];
      ev_burst_abort = i[2];
      @(negedge core_clk);
      ev_burst_in = 1'b0;
      ev_burst_out = 1'b0;
      ev_burst_abort = 1'b0;
      @(negedge core_clk);
    end
  endtask

  // core reset alone, offset ns after a rising core edge, with counts in the status snapshot
  task automatic core_reset_at(input real offset);
    errors_before = errors;
    phase = $sformatf("core reset %0.2f ns after a core edge", offset);
    count_bursts(37);
    repeat (12) @(negedge ring_clk);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    st_busy = '0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    repeat (12) @(negedge ring_clk);
    check_copy("after the core reset", RESET_COPY);
    cases++;
    failed_cases += int'(errors != errors_before);
  endtask

  initial begin
    #1.0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(negedge ring_clk);
    checks_on = 1'b1;
    check_copy("after start-up", RESET_COPY);

    // the case of the mend: the cleared request reaches its synchronizer 0.2 ns after the fall, the ring's synchronized
    // reset 1.5 ns after it, and the fall comes 0.8 ns before a core edge, with the next ring edge 19.97 ns after
    // that core edge; then the same with the ring edge 10 ns before the loading edge, and enable 0 before the reset
    node_wire = 0.2;
    sync_wire = 1.5;
    ring_reset_at(RING_PERIOD - 19.97 - 0.8, 32'h0000_0421, 32'h0000_0951);
    ring_reset_at(RING_PERIOD - 19.97 - 0.8, 32'h0000_0420, 32'h0000_0950);
    ring_reset_at(RING_PERIOD - 9.97 - 0.8, 32'h0000_0421, 32'h0000_0951);
    ring_reset_at(RING_PERIOD - 9.97 - 0.8, 32'h0000_0420, 32'h0000_0950);

    // ring reset moments across a ring period, with the wires either way round and equal
    for (int k = 0; k < 22; k++) begin
      node_wire = 0.2;
      sync_wire = 1.5;
      ring_reset_at(0.41 + 2.27 * real'(k), 32'h0000_0420, 32'h0000_0950);
      node_wire = 1.5;
      sync_wire = 0.2;
      ring_reset_at(1.13 + 2.27 * real'(k), 32'h0000_0521, 32'h0000_0731);
    end
    node_wire = 0.0;
    sync_wire = 0.0;
    for (int k = 0; k < 11; k++) begin
      ring_reset_at(0.77 + 4.51 * real'(k), 32'h0000_0420, 32'h0000_0950);
    end

    // core reset moments across a core period
    for (int k = 0; k < 10; k++) begin
      core_reset_at(0.23 + 0.97 * real'(k));
    end

    if (config_faults + status_faults > 10) begin
      $display("FAIL %0d configuration and %0d status held data changes in all", config_faults, status_faults);
    end
    if (errors == 0) begin
      $display("TEST PASS hold_data_tb: %0d reset cases", cases);
    end else begin
      $display("TEST FAIL hold_data_tb: %0d errors, %0d of %0d reset cases failed", errors, failed_cases, cases);
      $fatal(1, "hold_data_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "hold_data_tb watchdog");
  end

endmodule
