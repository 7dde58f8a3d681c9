`timescale 1ns/1ps

module ingress_tb;

  typedef struct {
    logic        first;
    logic [47:0] data;
  } beat_t;

  typedef struct {
    logic        half;
    logic        bank;
    logic [7:0]  addr;
    logic [31:0] data;
  } write_t;

  typedef struct {
    logic        set;
    logic [4:0]  beat;
    logic [47:0] data;
  } header_t;

  logic        core_clk = 1'b0;
  logic        clk;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [47:0] in_data = '0;
  logic        in_ready;
  logic        cfg_enable = 1'b0;
  logic [2:0]  cfg_llr_shift = 3'd1;
  logic [3:0]  cfg_rel_cap = 4'd2;
  logic        wr_en;
  logic        wr_half;
  logic        wr_bank;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        hdr_we;
  logic        hdr_set;
  logic [4:0]  hdr_beat;
  logic [47:0] hdr_data;
  logic [1:0]  bank_ready;
  logic [7:0]  bank_count0;
  logic [7:0]  bank_count1;
  logic [1:0]  bank_complete;
  logic [1:0]  bank_abort;
  logic [2:0]  bank_llr_shift0;
  logic [2:0]  bank_llr_shift1;
  logic [3:0]  bank_rel_cap0;
  logic [3:0]  bank_rel_cap1;
  logic        fwd_release = 1'b0;
  logic        fwd_release_parity = 1'b0;
  logic        bwd_release = 1'b0;
  logic        bwd_release_parity = 1'b0;
  logic        merge_release = 1'b0;
  logic        merge_release_parity = 1'b0;
  logic        ev_burst_in;
  logic        ev_burst_abort;
  logic        busy;
  logic        clk_en;
  logic        fwd_rd_en = 1'b0;
  logic        fwd_rd_bank = 1'b0;
  logic [7:0]  fwd_rd_addr = '0;
  logic [31:0] fwd_rd_data;
  logic        bwd_rd_en = 1'b0;
  logic        bwd_rd_bank = 1'b0;
  logic [7:0]  bwd_rd_addr = '0;
  logic [31:0] bwd_rd_data;

  beat_t       source [$];
  write_t      expected_writes [$];
  header_t     expected_headers [$];
  logic [47:0] sent_beats [$];
  int          accept_cycle [$];
  int          cycle = 0;
  int          errors = 0;
  int          gap_percent = 0;
  int          ev_in_count = 0;
  int          ev_abort_count = 0;
  logic        ev_in_last = 1'b0;
  logic        ev_abort_last = 1'b0;
  logic [7:0]  count_last [2] = '{8'd0, 8'd0};
  logic [47:0] burst_samples [2][156];
  int          read_backs = 0;
  int          pending_reads [$];
  logic [31:0] pending_expect [$];
  logic        pending_port [$];

  always #5 core_clk = !core_clk;

  // the unit runs on its own gated clock, as in the block
  clock_gate u_gate (
    .clk     (core_clk),
    .en      (clk_en),
    .test_en (1'b0),
    .gclk    (clk)
  );

  ingress dut (.*);

  burst_store u_store (
    .clk_wr      (clk),
    .clk_fwd     (core_clk),
    .clk_bwd     (core_clk),
    .wr_en       (wr_en),
    .wr_half     (wr_half),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .fwd_rd_en   (fwd_rd_en),
    .fwd_rd_bank (fwd_rd_bank),
    .fwd_rd_addr (fwd_rd_addr),
    .fwd_rd_data (fwd_rd_data),
    .bwd_rd_en   (bwd_rd_en),
    .bwd_rd_bank (bwd_rd_bank),
    .bwd_rd_addr (bwd_rd_addr),
    .bwd_rd_data (bwd_rd_data)
  );

  // source: transfers happen on edges where valid and ready are both high
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      void'(source.pop_front());
      sent_beats.push_back(in_data);
      accept_cycle.push_back(cycle);
    end
  end

  always @(posedge core_clk) begin
    #1;
    if ((source.size() != 0) && ($urandom_range(99) >= gap_percent)) begin
      in_valid = 1'b1;
      in_first = source[0].first;
      in_data = source[0].data;
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_data = {$urandom, $urandom};
    end
  end

  // monitors of the store and header outputs
  always @(posedge core_clk) begin
    if (wr_en) begin
      if (expected_writes.size() == 0) begin
        $display("FAIL unexpected write %0d/%0d/%h = %h at cycle %0d", wr_half, wr_bank, wr_addr, wr_data, cycle);
        errors++;
      end else begin
        write_t w;
        w = expected_writes.pop_front();
        if (w.half !== wr_half || w.bank !== wr_bank || w.addr !== wr_addr || w.data !== wr_data) begin
          $display("FAIL write %0d/%0d/%h = %h, expected %0d/%0d/%h = %h", wr_half, wr_bank, wr_addr, wr_data, w.half, w.bank, w.addr, w.data);
          errors++;
        end
      end
    end
    if (hdr_we) begin
      if (expected_headers.size() == 0) begin
        $display("FAIL unexpected header write %0d/%0d at cycle %0d", hdr_set, hdr_beat, cycle);
        errors++;
      end else begin
        header_t h;
        h = expected_headers.pop_front();
        if (h.set !== hdr_set || h.beat !== hdr_beat || h.data !== hdr_data) begin
          $display("FAIL header %0d/%0d = %h, expected %0d/%0d = %h", hdr_set, hdr_beat, hdr_data, h.set, h.beat, h.data);
          errors++;
        end
      end
    end
    if (ev_burst_in) begin
      ev_in_count++;
    end
    if (ev_burst_abort) begin
      ev_abort_count++;
    end
    if (ev_burst_in && ev_in_last) begin
      $display("FAIL ev_burst_in longer than one cycle");
      errors++;
    end
    if (ev_burst_abort && ev_abort_last) begin
      $display("FAIL ev_burst_abort longer than one cycle");
      errors++;
    end
    ev_in_last <= ev_burst_in;
    ev_abort_last <= ev_burst_abort;
  end

  // an engine may read a sample as soon as the count covers it: read its second word at once
  always @(posedge core_clk) begin
    logic [7:0] counts [2];
    #2;
    counts[0] = bank_count0;
    counts[1] = bank_count1;
    fwd_rd_en = 1'b0;
    bwd_rd_en = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if ((counts[b] == count_last[b] + 8'd1) && !bank_abort[b]) begin
        int n;
        n = counts[b] - 1;
        if (n <= 66) begin
          bwd_rd_en = 1'b1;
          bwd_rd_bank = b[0];
          bwd_rd_addr = 8'(2 * n + 1);
          pending_reads.push_back(cycle + 2);
          pending_expect.push_back({8'd0, burst_samples[b][n][47:24]});
          pending_port.push_back(1'b0);
        end else if ((n >= 87) && (n <= 154)) begin
          fwd_rd_en = 1'b1;
          fwd_rd_bank = b[0];
          fwd_rd_addr = 8'(2 * (n - 87) + 1);
          pending_reads.push_back(cycle + 2);
          pending_expect.push_back({8'd0, burst_samples[b][n][47:24]});
          pending_port.push_back(1'b1);
        end
      end else if ((counts[b] != count_last[b]) && (counts[b] != 8'd0) && !bank_abort[b]) begin
        $display("FAIL bank %0d count jumps from %0d to %0d", b, count_last[b], counts[b]);
        errors++;
      end
      count_last[b] = counts[b];
    end
    if ((pending_reads.size() != 0) && (pending_reads[0] == cycle)) begin
      logic [31:0] seen;
      seen = pending_port[0] ? fwd_rd_data : bwd_rd_data;
      if (seen !== pending_expect[0]) begin
        $display("FAIL read-back on %s port: %h, expected %h", pending_port[0] ? "forward" : "backward", seen, pending_expect[0]);
        errors++;
      end
      read_backs++;
      void'(pending_reads.pop_front());
      void'(pending_expect.pop_front());
      void'(pending_port.pop_front());
    end
  end

  function automatic logic [47:0] beat_data(input int burst, input int beat);
    return {8'(burst), 8'(beat), $urandom};
  endfunction

  // queue a burst of the given length on bank parity; the expectations follow the store map
  task automatic queue_burst(input int burst, input logic parity, input int beats, input bit expect_all = 1);
    for (int k = 0; k < beats; k++) begin
      beat_t b;
      b.first = (k == 0);
      b.data = beat_data(burst, k);
      source.push_back(b);
      if (!expect_all) begin
        continue;
      end
      if (k < 25) begin
        header_t h;
        h.set = parity;
        h.beat = 5'(k);
        h.data = b.data;
        expected_headers.push_back(h);
      end else begin
        int n;
        n = k - 25;
        burst_samples[parity][n] = b.data;
        if ((n <= 66) || ((n >= 87) && (n <= 154))) begin
          write_t w;
          w.half = n >= 87;
          w.bank = parity;
          w.addr = 8'(n >= 87 ? 2 * (n - 87) : 2 * n);
          w.data = {8'd0, b.data[23:0]};
          expected_writes.push_back(w);
          w.addr = w.addr + 8'd1;
          w.data = {8'd0, b.data[47:24]};
          expected_writes.push_back(w);
        end
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic wait_source_empty();
    for (int w = 0; w < 2000 && source.size() != 0; w++) begin
      wait_cycles(1);
    end
    if (source.size() != 0) begin
      $display("FAIL source stalled with %0d beats left", source.size());
      errors++;
    end
  endtask

  task automatic check(input string what, input logic seen, input logic expected);
    if (seen !== expected) begin
      $display("FAIL %s: %b, expected %b at cycle %0d", what, seen, expected, cycle);
      errors++;
    end
  endtask

  // a beat that is offered and refused is not held, so it must not show as busy
  task automatic check_refused(input string what, input int cycles);
    int busy_cycles;
    busy_cycles = 0;
    for (int c = 0; c < cycles; c++) begin
      @(posedge core_clk);
      #3;
      check({what, ", in_valid"}, in_valid, 1'b1);
      check({what, ", in_ready"}, in_ready, 1'b0);
      if (busy !== 1'b0) begin
        busy_cycles++;
      end
    end
    if (busy_cycles != 0) begin
      $display("FAIL %s: busy in %0d of %0d cycles at cycle %0d", what, busy_cycles, cycles, cycle);
      errors++;
    end
  endtask

  task automatic release_bank(input logic parity, input int which);
    @(posedge core_clk);
    #1;
    case (which)
      0: begin fwd_release = 1'b1; fwd_release_parity = parity; end
      1: begin bwd_release = 1'b1; bwd_release_parity = parity; end
      default: begin merge_release = 1'b1; merge_release_parity = parity; end
    endcase
    @(posedge core_clk);
    #1;
    fwd_release = 1'b0;
    bwd_release = 1'b0;
    merge_release = 1'b0;
  endtask

  initial begin
    beat_t junk;

    wait_cycles(3);
    rst_n = 1'b1;

    // disabled: a first beat offered and refused, then withdrawn
    junk.first = 1'b1;
    junk.data = 48'h0f1f_0f1f_0f1f;
    source.push_back(junk);
    wait_cycles(2);
    check_refused("first beat offered while disabled", 20);
    source.delete();
    wait_cycles(2);
    check("busy after the offer is withdrawn", busy, 1'b0);

    // disabled: nothing is taken; then beats without a first beat are dropped while no burst is open
    junk.first = 1'b0;
    junk.data = 48'h0bad_0bad_0bad;
    source.push_back(junk);
    source.push_back(junk);
    queue_burst(1, 1'b0, 25 + 41);
    wait_cycles(20);
    check("in_ready while disabled", in_ready, 1'b0);
    check("clock enabled while a beat is offered", clk_en, 1'b1);
    cfg_enable = 1'b1;

    // burst 1 on bank 0: header every cycle while bank 1 is free, then truncated after 41 samples
    wait_cycles(30);
    if (accept_cycle.size() < 27 || accept_cycle[26] - accept_cycle[2] != 24) begin
      $display("FAIL header of burst 1 took %0d cycles", accept_cycle[26] - accept_cycle[2] + 1);
      errors++;
    end
    gap_percent = 30;
    wait_source_empty();
    wait_cycles(10);
    check("bank 0 ready", bank_ready[0], 1'b1);
    check("bank 0 not complete", bank_complete[0], 1'b0);
    if (bank_count0 != 8'd41) begin
      $display("FAIL bank 0 count %0d, expected 41", bank_count0);
      errors++;
    end

    // burst 2 on bank 1 cuts burst 1 short; the snapshot is the one at its first beat
    cfg_llr_shift = 3'd5;
    cfg_rel_cap = 4'd9;
    gap_percent = 0;
    queue_burst(2, 1'b1, 181);
    wait_cycles(30);
    cfg_llr_shift = 3'd7;
    cfg_rel_cap = 4'd3;
    check("bank 0 aborted", bank_abort[0], 1'b1);
    check("bank 0 ready at abort", bank_ready[0], 1'b1);
    check("bank 1 not aborted", bank_abort[1], 1'b0);
    if (ev_abort_count != 1) begin
      $display("FAIL %0d abort events, expected 1", ev_abort_count);
      errors++;
    end
    wait_source_empty();
    wait_cycles(10);
    check("bank 1 complete", bank_complete[1], 1'b1);
    if (bank_count1 != 8'd156 || ev_in_count != 1) begin
      $display("FAIL bank 1 count %0d, %0d burst events", bank_count1, ev_in_count);
      errors++;
    end
    if (bank_llr_shift0 != 3'd1 || bank_rel_cap0 != 4'd2 || bank_llr_shift1 != 3'd5 || bank_rel_cap1 != 4'd9) begin
      $display("FAIL snapshots %0d %0d %0d %0d", bank_llr_shift0, bank_rel_cap0, bank_llr_shift1, bank_rel_cap1);
      errors++;
    end
    begin
      int first_sample;
      first_sample = accept_cycle.size() - 156;
      for (int n = 1; n < 156; n++) begin
        if (accept_cycle[first_sample + n] - accept_cycle[first_sample + n - 1] != 2) begin
          $display("FAIL sample %0d of burst 2 taken %0d cycles after the previous one", n, accept_cycle[first_sample + n] - accept_cycle[first_sample + n - 1]);
          errors++;
          break;
        end
      end
    end

    // burst 3 waits for bank 0, which needs all three releases
    queue_burst(3, 1'b0, 35);
    wait_cycles(5);
    check_refused("first beat of burst 3 offered with both banks taken", 35);
    check("in_ready before bank 0 release", in_ready, 1'b0);
    if (source.size() != 35) begin
      $display("FAIL %0d beats left, expected 35 (burst 3 held)", source.size());
      errors++;
    end
    release_bank(1'b0, 0);
    release_bank(1'b0, 1);
    wait_cycles(20);
    check("in_ready after two releases", in_ready, 1'b0);
    check("bank 0 still aborted", bank_abort[0], 1'b1);
    release_bank(1'b0, 2);
    wait_cycles(1);
    check("bank 0 freed", bank_abort[0], 1'b0);
    check("bank 0 clears ready", bank_ready[0], 1'b0);
    wait_source_empty();
    wait_cycles(4);

    // burst 4 cuts burst 3 in its header and has to wait for bank 1
    expected_headers.delete();
    begin
      header_t h;
      for (int k = 0; k < 35; k++) begin
        h.set = 1'b0;
        h.beat = 5'(k);
        h.data = sent_beats[sent_beats.size() - 35 + k];
        if (k < 25) begin
          expected_headers.push_back(h);
        end
      end
    end
    queue_burst(4, 1'b1, 12, 0);
    wait_cycles(30);
    expected_headers.delete();
    check("bank 0 aborted in header", bank_abort[0], 1'b1);
    if (source.size() != 11) begin
      $display("FAIL %0d beats of burst 4 left, expected 11 (first beat held)", source.size());
      errors++;
    end
    check("in_ready while the first beat is held", in_ready, 1'b0);
    begin
      header_t h;
      h.set = 1'b1;
      h.beat = 5'd0;
      h.data = sent_beats[sent_beats.size() - 1];
      expected_headers.push_back(h);
      for (int k = 1; k < 12; k++) begin
        h.beat = 5'(k);
        h.data = source[k - 1].data;
        expected_headers.push_back(h);
      end
    end
    release_bank(1'b1, 2);
    release_bank(1'b1, 1);
    release_bank(1'b1, 0);
    wait_source_empty();
    wait_cycles(10);
    check("bank 1 taken again", bank_complete[1], 1'b0);
    if (bank_count1 != 8'd0) begin
      $display("FAIL bank 1 count %0d after reuse", bank_count1);
      errors++;
    end

    if (read_backs != 41 + 67 + 68 + 10) begin
      $display("FAIL %0d samples read back, expected %0d", read_backs, 41 + 67 + 68 + 10);
      errors++;
    end
    if (expected_writes.size() != 0 || expected_headers.size() != 0) begin
      $display("FAIL %0d writes and %0d header beats missing", expected_writes.size(), expected_headers.size());
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS ingress_tb");
    end else begin
      $display("TEST FAIL ingress_tb: %0d errors", errors);
      $fatal(1, "ingress_tb failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "ingress_tb watchdog");
  end

endmodule
