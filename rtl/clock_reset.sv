module clock_reset (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic en_ingress,
  input  logic en_fwd,
  input  logic en_bwd,
  input  logic en_merge,
  output logic clk_ingress,
  output logic clk_fwd,
  output logic clk_bwd,
  output logic clk_merge,
  output logic core_rst_sync_n,
  output logic ring_rst_sync_n,
  output logic hs_core_rst_n,
  output logic hs_ring_rst_n
);

  logic either_rst_n;
  logic core_release;
  logic ring_release;
  logic hs_core_release;
  logic hs_ring_release;

  assign either_rst_n = core_rst_n & ring_rst_n;

  // reset synchronizers
  sync_cell u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_release)
  );

  sync_cell u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_release)
  );

  // The handshake flops of both domains take either reset, so a reset of one domain clears both halves. The other
  // domain's synchronized reset passes through this synchronizer, so it clears them at an edge of their own clock and
  // never while a register of that domain captures them.
  sync_cell u_hs_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_release),
    .q     (hs_core_release)
  );

  sync_cell u_hs_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_release),
    .q     (hs_ring_release)
  );

  // test mode takes resets straight from the ports
  assign core_rst_sync_n = test_mode ? core_rst_n : core_release;
  assign ring_rst_sync_n = test_mode ? ring_rst_n : ring_release;
  assign hs_core_rst_n = test_mode ? either_rst_n : hs_core_release;
  assign hs_ring_rst_n = test_mode ? either_rst_n : hs_ring_release;

  // unit clock gates
  clock_gate u_gate_ingress (
    .clk     (core_clk),
    .en      (en_ingress),
    .test_en (scan_en),
    .gclk    (clk_ingress)
  );

  clock_gate u_gate_fwd (
    .clk     (core_clk),
    .en      (en_fwd),
    .test_en (scan_en),
    .gclk    (clk_fwd)
  );

  clock_gate u_gate_bwd (
    .clk     (core_clk),
    .en      (en_bwd),
    .test_en (scan_en),
    .gclk    (clk_bwd)
  );

  clock_gate u_gate_merge (
    .clk     (core_clk),
    .en      (en_merge),
    .test_en (scan_en),
    .gclk    (clk_merge)
  );

endmodule
