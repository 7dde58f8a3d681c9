module config_sync (
  input  logic       ring_clk,
  input  logic       hs_ring_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       hs_core_rst_n,
  input  logic       control_enable,
  input  logic [2:0] control_llr_shift,
  input  logic [3:0] control_rel_cap,
  input  logic       control_written,
  output logic       cfg_enable,
  output logic [2:0] cfg_llr_shift,
  output logic [3:0] cfg_rel_cap
);

  // ring side
  logic       dirty_q;
  logic       req_q;
  logic       hold_enable_q;
  logic [2:0] hold_llr_shift_q;
  logic [3:0] hold_rel_cap_q;
  logic       ack_ring;
  logic       launch;

  // core side
  logic       req_core;
  logic       req_late_q;
  logic       ack_q;
  logic       enable_q;
  logic [2:0] llr_shift_q;
  logic [3:0] rel_cap_q;
  logic       arrive;

  // dirty comes out of reset set, so the whole configuration goes again after either reset. The acknowledge
  // synchronizer comes out of reset at 1 against a request at 0, so nothing is sent while the ring half is in reset,
  // and the first request after it waits for the core half's cleared acknowledge.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (hs_ring_rst_n),
    .d     (ack_q),
    .q     (ack_ring)
  );

  assign launch = dirty_q && (req_q == ack_ring);

  always_ff @(posedge ring_clk or negedge hs_ring_rst_n) begin
    if (!hs_ring_rst_n) begin
      dirty_q <= 1'b1;
      req_q <= 1'b0;
    end else begin
      dirty_q <= (dirty_q && !launch) || control_written;
      if (launch) begin
        req_q <= !req_q;
      end
    end
  end

  // The held data take no reset and change only when a request is sent, with the ring half out of reset.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      hold_enable_q <= control_enable;
      hold_llr_shift_q <= control_llr_shift;
      hold_rel_cap_q <= control_rel_cap;
    end
  end

  // core side
  sync_cell u_req_sync (
    .clk   (core_clk),
    .rst_n (hs_core_rst_n),
    .d     (req_q),
    .q     (req_core)
  );

  // A ring reset clears the request at once and reaches the core half's reset through a synchronizer of its own, at
  // most one core edge after the synchronized request. The request waits one more stage before it is taken, so a
  // request that a reset made is cleared here before the core copy could load the held data.
  always_ff @(posedge core_clk or negedge hs_core_rst_n) begin
    if (!hs_core_rst_n) begin
      req_late_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_late_q <= req_core;
      ack_q <= req_late_q;
    end
  end

  assign arrive = req_late_q != ack_q;

  // the core copy stays disabled after a core reset until the ring has sent the configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      llr_shift_q <= 3'd0;
      rel_cap_q <= 4'hf;
    end else if (arrive) begin
      enable_q <= hold_enable_q;
      llr_shift_q <= hold_llr_shift_q;
      rel_cap_q <= hold_rel_cap_q;
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_llr_shift = llr_shift_q;
  assign cfg_rel_cap = rel_cap_q;

endmodule
