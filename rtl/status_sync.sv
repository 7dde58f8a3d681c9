module status_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hs_core_rst_n,
  input  logic        ring_clk,
  input  logic        hs_ring_rst_n,
  input  logic [3:0]  st_busy,
  input  logic        ev_burst_in,
  input  logic        ev_burst_out,
  input  logic        ev_burst_abort,
  output logic [3:0]  ring_busy,
  output logic [15:0] ring_bursts_in,
  output logic [15:0] ring_bursts_out,
  output logic [15:0] ring_bursts_aborted
);

  // core side
  logic [15:0] bursts_in_q;
  logic [15:0] bursts_out_q;
  logic [15:0] bursts_aborted_q;
  logic        req_q;
  logic [3:0]  hold_busy_q;
  logic [15:0] hold_in_q;
  logic [15:0] hold_out_q;
  logic [15:0] hold_aborted_q;
  logic        ack_core;
  logic        launch;

  // ring side
  logic        req_ring;
  logic        req_late_q;
  logic        ack_q;
  logic [3:0]  busy_q;
  logic [15:0] in_q;
  logic [15:0] out_q;
  logic [15:0] aborted_q;
  logic        arrive;

  // burst counters
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bursts_in_q <= '0;
      bursts_out_q <= '0;
      bursts_aborted_q <= '0;
    end else begin
      if (ev_burst_in) begin
        bursts_in_q <= bursts_in_q + 16'd1;
      end
      if (ev_burst_out) begin
        bursts_out_q <= bursts_out_q + 16'd1;
      end
      if (ev_burst_abort) begin
        bursts_aborted_q <= bursts_aborted_q + 16'd1;
      end
    end
  end

  // A new snapshot goes out as soon as the previous one is acknowledged. The acknowledge synchronizer comes out of
  // reset at 1 against a request at 0, so nothing is sent while the core half is in reset, and the first request
  // after it waits for the ring half's cleared acknowledge.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (core_clk),
    .rst_n (hs_core_rst_n),
    .d     (ack_q),
    .q     (ack_core)
  );

  assign launch = req_q == ack_core;

  always_ff @(posedge core_clk or negedge hs_core_rst_n) begin
    if (!hs_core_rst_n) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= !req_q;
    end
  end

  // held data without reset, changed only when a request is sent, as in the configuration handshake
  always_ff @(posedge core_clk) begin
    if (launch) begin
      hold_busy_q <= st_busy;
      hold_in_q <= bursts_in_q;
      hold_out_q <= bursts_out_q;
      hold_aborted_q <= bursts_aborted_q;
    end
  end

  // ring side
  sync_cell u_req_sync (
    .clk   (ring_clk),
    .rst_n (hs_ring_rst_n),
    .d     (req_q),
    .q     (req_ring)
  );

  // one more stage before a request is taken, as in the configuration handshake, so that a request made by a core
  // reset is cleared by the ring half's reset before the ring's copies could load the held data
  assign arrive = req_late_q != ack_q;

  always_ff @(posedge ring_clk or negedge hs_ring_rst_n) begin
    if (!hs_ring_rst_n) begin
      req_late_q <= 1'b0;
      ack_q <= 1'b0;
      busy_q <= '0;
      in_q <= '0;
      out_q <= '0;
      aborted_q <= '0;
    end else begin
      req_late_q <= req_ring;
      ack_q <= req_late_q;
      if (arrive) begin
        busy_q <= hold_busy_q;
        in_q <= hold_in_q;
        out_q <= hold_out_q;
        aborted_q <= hold_aborted_q;
      end
    end
  end

  assign ring_busy = busy_q;
  assign ring_bursts_in = in_q;
  assign ring_bursts_out = out_q;
  assign ring_bursts_aborted = aborted_q;

endmodule
