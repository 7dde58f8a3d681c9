`timescale 1ns/1ps

module clock_reset_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic en_ingress = 1'b0;
  logic en_fwd = 1'b0;
  logic en_bwd = 1'b0;
  logic en_merge = 1'b0;
  logic clk_ingress;
  logic clk_fwd;
  logic clk_bwd;
  logic clk_merge;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic hs_core_rst_n;
  logic hs_ring_rst_n;
  int   errors = 0;
  int   gated_edges [4] = '{0, 0, 0, 0};

  always #5 core_clk = !core_clk;
  always #25 ring_clk = !ring_clk;

  clock_reset dut (.*);

  real  hs_core_fall = -1.0;
  real  hs_ring_fall = -1.0;
  real  port_fall;

  always @(negedge hs_core_rst_n) hs_core_fall = $realtime;
  always @(negedge hs_ring_rst_n) hs_ring_fall = $realtime;

  always @(posedge clk_ingress) gated_edges[0]++;
  always @(posedge clk_fwd) gated_edges[1]++;
  always @(posedge clk_bwd) gated_edges[2]++;
  always @(posedge clk_merge) gated_edges[3]++;

  task automatic check(input string what, input logic seen, input logic expected);
    if (seen !== expected) begin
      $display("FAIL %s: %b, expected %b at %0t", what, seen, expected, $time);
      errors++;
    end
  endtask

  // a reset ends on the second rising edge of its clock after the port rises
  task automatic release_count(input string what, ref logic port, ref logic clock, ref logic synced);
    @(negedge clock);
    port = 1'b1;
    @(posedge clock);
    #1;
    check({what, " one edge after release"}, synced, 1'b0);
    @(posedge clock);
    #1;
    check({what, " two edges after release"}, synced, 1'b1);
  endtask

  // a reset of the other domain reaches a handshake reset through that domain's synchronizer, so the handshake
  // reset falls exactly at one of the next two rising edges of its own clock
  task automatic reaches_at_edge(input string what, ref logic clock, ref real fall, input real port_fall);
    real edges [2];
    @(posedge clock);
    edges[0] = $realtime;
    @(posedge clock);
    edges[1] = $realtime;
    #1;
    if (fall <= port_fall || (fall != edges[0] && fall != edges[1])) begin
      $display("FAIL %s: fell at %0.3f ns, port at %0.3f ns, expected at a rising edge (%0.3f or %0.3f ns)", what, fall,
               port_fall, edges[0], edges[1]);
      errors++;
    end
  endtask

  task automatic count_edges(input string what, input int cycles, input int expected [4]);
    int start [4];
    start = gated_edges;
    repeat (cycles) @(posedge core_clk);
    #1;
    for (int g = 0; g < 4; g++) begin
      if (gated_edges[g] - start[g] != expected[g]) begin
        $display("FAIL %s: unit clock %0d gave %0d edges, expected %0d", what, g, gated_edges[g] - start[g], expected[g]);
        errors++;
      end
    end
  endtask

  initial begin
    #100;
    check("core reset held", core_rst_sync_n, 1'b0);
    check("ring reset held", ring_rst_sync_n, 1'b0);
    check("core handshake reset held", hs_core_rst_n, 1'b0);

    // each domain leaves reset two of its own edges after its port
    release_count("core", core_rst_n, core_clk, core_rst_sync_n);
    check("core handshake waits for the ring reset", hs_core_rst_n, 1'b0);
    release_count("ring", ring_rst_n, ring_clk, ring_rst_sync_n);
    check("ring handshake released with ring", hs_ring_rst_n, 1'b1);
    repeat (2) @(posedge core_clk);
    #1;
    check("core handshake released", hs_core_rst_n, 1'b1);

    // a reset of either domain resets both handshake halves, its own at once and the other at that half's clock edge
    #3;
    ring_rst_n = 1'b0;
    port_fall = $realtime;
    #1;
    check("ring reset asserts at once", ring_rst_sync_n, 1'b0);
    check("ring reset reaches the ring handshake at once", hs_ring_rst_n, 1'b0);
    check("ring reset leaves the core", core_rst_sync_n, 1'b1);
    check("ring reset not at once in the core handshake", hs_core_rst_n, 1'b1);
    reaches_at_edge("ring reset in the core handshake", core_clk, hs_core_fall, port_fall);
    #(port_fall + 100 - $realtime);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #3;
    check("released after the ring reset", ring_rst_sync_n && hs_ring_rst_n && hs_core_rst_n, 1'b1);
    core_rst_n = 1'b0;
    port_fall = $realtime;
    #1;
    check("core reset asserts at once", core_rst_sync_n, 1'b0);
    check("core reset reaches the core handshake at once", hs_core_rst_n, 1'b0);
    check("core reset not at once in the ring handshake", hs_ring_rst_n, 1'b1);
    reaches_at_edge("core reset in the ring handshake", ring_clk, hs_ring_fall, port_fall);
    #(port_fall + 100 - $realtime);
    core_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #1;
    check("all released", core_rst_sync_n && ring_rst_sync_n && hs_core_rst_n && hs_ring_rst_n, 1'b1);

    // test mode takes the resets straight from the ports
    test_mode = 1'b1;
    @(posedge core_clk);
    #2;
    core_rst_n = 1'b0;
    #1;
    check("test mode core reset", core_rst_sync_n, 1'b0);
    core_rst_n = 1'b1;
    #1;
    check("test mode core release without synchronizer", core_rst_sync_n, 1'b1);
    ring_rst_n = 1'b0;
    #1;
    check("test mode handshake reset", hs_core_rst_n, 1'b0);
    ring_rst_n = 1'b1;
    #1;
    check("test mode handshake release", hs_ring_rst_n, 1'b1);
    test_mode = 1'b0;

    // unit clocks run only while enabled, and always while scan_en is high
    count_edges("disabled", 10, '{0, 0, 0, 0});
    en_ingress = 1'b1;
    en_merge = 1'b1;
    count_edges("ingress and merge enabled", 10, '{10, 0, 0, 10});
    en_ingress = 1'b0;
    en_merge = 1'b0;
    scan_en = 1'b1;
    count_edges("scan enable", 10, '{10, 10, 10, 10});

    if (errors == 0) begin
      $display("TEST PASS clock_reset_tb");
    end else begin
      $display("TEST FAIL clock_reset_tb: %0d errors", errors);
      $fatal(1, "clock_reset_tb failed");
    end
    $finish;
  end

endmodule
