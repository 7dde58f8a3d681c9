module ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [47:0] in_data,
  output logic        in_ready,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_llr_shift,
  input  logic [3:0]  cfg_rel_cap,
  output logic        wr_en,
  output logic        wr_half,
  output logic        wr_bank,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        hdr_we,
  output logic        hdr_set,
  output logic [4:0]  hdr_beat,
  output logic [47:0] hdr_data,
  output logic [1:0]  bank_ready,
  output logic [7:0]  bank_count0,
  output logic [7:0]  bank_count1,
  output logic [1:0]  bank_complete,
  output logic [1:0]  bank_abort,
  output logic [2:0]  bank_llr_shift0,
  output logic [2:0]  bank_llr_shift1,
  output logic [3:0]  bank_rel_cap0,
  output logic [3:0]  bank_rel_cap1,
  input  logic        fwd_release,
  input  logic        fwd_release_parity,
  input  logic        bwd_release,
  input  logic        bwd_release_parity,
  input  logic        merge_release,
  input  logic        merge_release_parity,
  output logic        ev_burst_in,
  output logic        ev_burst_abort,
  output logic        busy,
  output logic        clk_en
);

  localparam logic [7:0] HEADER_BEATS = 8'd25;
  localparam logic [7:0] LAST_BEAT = 8'd180;
  localparam logic [7:0] LEFT_LAST = 8'd66;
  localparam logic [7:0] RIGHT_FIRST = 8'd87;
  localparam logic [7:0] RIGHT_LAST = 8'd154;
  localparam logic [7:0] LAST_SAMPLE = 8'd155;

  // port registers
  logic        in_valid_q;
  logic        in_first_q;
  logic [47:0] in_data_q;
  logic        in_ready_q;
  logic        ready_prev_q;
  logic [2:0]  cfg_llr_shift_q;
  logic [3:0]  cfg_rel_cap_q;
  logic        enable_q;

  // burst sequencing
  logic        open_q;
  logic        pending_q;
  logic        allow_q;
  logic        cur_parity_q;
  logic        next_parity_q;
  logic [7:0]  beat_q;

  // per-bank state
  logic [1:0]  alloc_q;
  logic [1:0]  ready_q;
  logic [1:0]  complete_q;
  logic [1:0]  abort_q;
  logic [1:0]  rel_fwd_q;
  logic [1:0]  rel_bwd_q;
  logic [1:0]  rel_merge_q;
  logic [7:0]  count_q [2];
  logic [2:0]  llr_shift_q [2];
  logic [3:0]  rel_cap_q [2];

  // store and header write pipeline
  logic        word1_valid_q;
  logic        word1_store_q;
  logic        word1_half_q;
  logic        word1_bank_q;
  logic [7:0]  word1_addr_q;
  logic        done_valid_q;
  logic        done_bank_q;
  logic        done_last_q;
  logic        wr_en_q;
  logic        wr_half_q;
  logic        wr_bank_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        hdr_we_q;
  logic        hdr_set_q;
  logic [4:0]  hdr_beat_q;
  logic [47:0] hdr_data_q;
  logic        ev_in_q;
  logic        ev_abort_q;

  logic        take;
  logic        start_take;
  logic        start_pending;
  logic        start;
  logic        abort_now;
  logic        to_pending;
  logic        beat_in;
  logic        header_in;
  logic        sample_in;
  logic        close;
  logic [7:0]  sample;
  logic        store_left;
  logic        store_right;
  logic [7:0]  sample_offset;
  logic        allow_now;
  logic [1:0]  got_fwd;
  logic [1:0]  got_bwd;
  logic [1:0]  got_merge;
  logic [1:0]  free_now;
  logic [1:0]  alloc_d;
  logic        open_d;
  logic        pending_d;
  logic [7:0]  beat_d;
  logic        next_parity_d;
  logic        allow_d;
  logic        sample_next;
  logic        in_ready_d;

  // beat decode
  assign take = in_valid_q && ready_prev_q;
  assign allow_now = enable_q && !alloc_q[next_parity_q];
  assign start_take = take && in_first_q && allow_q;
  assign start_pending = pending_q && allow_now;
  assign start = start_take || start_pending;
  assign abort_now = take && in_first_q && open_q;
  assign to_pending = take && in_first_q && !allow_q;
  assign beat_in = take && !in_first_q && open_q;
  assign header_in = beat_in && (beat_q < HEADER_BEATS);
  assign sample_in = beat_in && (beat_q >= HEADER_BEATS);
  assign close = beat_in && (beat_q == LAST_BEAT);

  assign sample = beat_q - HEADER_BEATS;
  assign store_left = sample <= LEFT_LAST;
  assign store_right = (sample >= RIGHT_FIRST) && (sample <= RIGHT_LAST);
  assign sample_offset = store_right ? sample - RIGHT_FIRST : sample;

  // bank release
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      got_fwd[b] = rel_fwd_q[b] || (fwd_release && (fwd_release_parity == b[0]));
      got_bwd[b] = rel_bwd_q[b] || (bwd_release && (bwd_release_parity == b[0]));
      got_merge[b] = rel_merge_q[b] || (merge_release && (merge_release_parity == b[0]));
      free_now[b] = alloc_q[b] && got_fwd[b] && got_bwd[b] && got_merge[b];
      alloc_d[b] = (alloc_q[b] && !free_now[b]) || (start && (next_parity_q == b[0]));
    end
  end

  // next burst state, used for the registered ready
  assign open_d = start || (open_q && !abort_now && !close);
  assign pending_d = to_pending || (pending_q && !start_pending);
  assign beat_d = start ? 8'd1 : (beat_in ? beat_q + 8'd1 : beat_q);
  assign next_parity_d = start ? !next_parity_q : next_parity_q;
  assign allow_d = cfg_enable && !alloc_d[next_parity_d];
  assign sample_next = open_d && (beat_d >= HEADER_BEATS);

  // after a slot in which a beat may have been taken, ready falls for one cycle when that beat is a sample
  // (its second store word needs the cycle) or a first beat that could not start at once (it is held)
  assign in_ready_d = !pending_d && (open_d || allow_d) && (!in_ready_q || (allow_d && !sample_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_prev_q <= 1'b0;
      in_ready_q <= 1'b0;
      enable_q <= 1'b0;
      allow_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      ready_prev_q <= in_ready_q;
      in_ready_q <= in_ready_d;
      enable_q <= cfg_enable;
      allow_q <= allow_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_first_q <= 1'b0;
      in_data_q <= '0;
      cfg_llr_shift_q <= '0;
      cfg_rel_cap_q <= '0;
    end else if (in_ready_q && in_valid) begin
      in_first_q <= in_first;
      in_data_q <= in_data;
      cfg_llr_shift_q <= cfg_llr_shift;
      cfg_rel_cap_q <= cfg_rel_cap;
    end
  end

  // burst sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      pending_q <= 1'b0;
      cur_parity_q <= 1'b0;
      next_parity_q <= 1'b0;
      beat_q <= '0;
    end else begin
      open_q <= open_d;
      pending_q <= pending_d;
      beat_q <= beat_d;
      next_parity_q <= next_parity_d;
      if (start) begin
        cur_parity_q <= next_parity_q;
      end
    end
  end

  // per-bank state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_q <= '0;
      ready_q <= '0;
      complete_q <= '0;
      abort_q <= '0;
      rel_fwd_q <= '0;
      rel_bwd_q <= '0;
      rel_merge_q <= '0;
      for (int b = 0; b < 2; b++) begin
        count_q[b] <= '0;
        llr_shift_q[b] <= '0;
        rel_cap_q[b] <= '0;
      end
    end else begin
      alloc_q <= alloc_d;
      for (int b = 0; b < 2; b++) begin
        if (free_now[b]) begin
          ready_q[b] <= 1'b0;
          complete_q[b] <= 1'b0;
          abort_q[b] <= 1'b0;
          rel_fwd_q[b] <= 1'b0;
          rel_bwd_q[b] <= 1'b0;
          rel_merge_q[b] <= 1'b0;
          count_q[b] <= '0;
        end else begin
          rel_fwd_q[b] <= got_fwd[b] && alloc_q[b];
          rel_bwd_q[b] <= got_bwd[b] && alloc_q[b];
          rel_merge_q[b] <= got_merge[b] && alloc_q[b];
          if (abort_now && (cur_parity_q == b[0])) begin
            abort_q[b] <= 1'b1;
            ready_q[b] <= 1'b1;
          end
          if (hdr_we_q && (hdr_set_q == b[0]) && (hdr_beat_q == 5'd24)) begin
            ready_q[b] <= 1'b1;
          end
          if (done_valid_q && (done_bank_q == b[0]) && alloc_q[b] && !abort_q[b]) begin
            count_q[b] <= count_q[b] + 8'd1;
            complete_q[b] <= done_last_q;
          end
        end
        if (start && (next_parity_q == b[0])) begin
          llr_shift_q[b] <= cfg_llr_shift_q;
          rel_cap_q[b] <= cfg_rel_cap_q;
        end
      end
    end
  end

  // store writes: antenna 0 word in the cycle after the beat, antenna 1 word in the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_valid_q <= 1'b0;
      word1_store_q <= 1'b0;
      word1_half_q <= 1'b0;
      word1_bank_q <= 1'b0;
      word1_addr_q <= '0;
      done_valid_q <= 1'b0;
      done_bank_q <= 1'b0;
      done_last_q <= 1'b0;
      wr_en_q <= 1'b0;
      wr_half_q <= 1'b0;
      wr_bank_q <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
    end else begin
      word1_valid_q <= sample_in;
      done_valid_q <= word1_valid_q;
      done_bank_q <= word1_bank_q;
      if (sample_in) begin
        word1_store_q <= store_left || store_right;
        word1_half_q <= store_right;
        word1_bank_q <= cur_parity_q;
        word1_addr_q <= {sample_offset[6:0], 1'b1};
        done_last_q <= sample == LAST_SAMPLE;
      end
      if (word1_valid_q) begin
        wr_en_q <= word1_store_q;
        wr_half_q <= word1_half_q;
        wr_bank_q <= word1_bank_q;
        wr_addr_q <= word1_addr_q;
        wr_data_q <= {8'd0, in_data_q[47:24]};
      end else begin
        wr_en_q <= sample_in && (store_left || store_right);
        wr_half_q <= store_right;
        wr_bank_q <= cur_parity_q;
        wr_addr_q <= {sample_offset[6:0], 1'b0};
        wr_data_q <= {8'd0, in_data_q[23:0]};
      end
    end
  end

  // header beats to both engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_we_q <= 1'b0;
      hdr_set_q <= 1'b0;
      hdr_beat_q <= '0;
      hdr_data_q <= '0;
    end else begin
      hdr_we_q <= start || header_in;
      if (start) begin
        hdr_set_q <= next_parity_q;
        hdr_beat_q <= 5'd0;
        hdr_data_q <= in_data_q;
      end else if (header_in) begin
        hdr_set_q <= cur_parity_q;
        hdr_beat_q <= beat_q[4:0];
        hdr_data_q <= in_data_q;
      end
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_in_q <= 1'b0;
      ev_abort_q <= 1'b0;
    end else begin
      ev_in_q <= done_valid_q && done_last_q && alloc_q[done_bank_q] && !abort_q[done_bank_q];
      ev_abort_q <= abort_now;
    end
  end

  assign in_ready = in_ready_q;
  assign wr_en = wr_en_q;
  assign wr_half = wr_half_q;
  assign wr_bank = wr_bank_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;
  assign hdr_we = hdr_we_q;
  assign hdr_set = hdr_set_q;
  assign hdr_beat = hdr_beat_q;
  assign hdr_data = hdr_data_q;
  assign bank_ready = ready_q;
  assign bank_count0 = count_q[0];
  assign bank_count1 = count_q[1];
  assign bank_complete = complete_q;
  assign bank_abort = abort_q;
  assign bank_llr_shift0 = llr_shift_q[0];
  assign bank_llr_shift1 = llr_shift_q[1];
  assign bank_rel_cap0 = rel_cap_q[0];
  assign bank_rel_cap1 = rel_cap_q[1];
  assign ev_burst_in = ev_in_q;
  assign ev_burst_abort = ev_abort_q;

  // an offered beat that is not taken is not held, but the port register still needs the clock
  assign busy = open_q || pending_q || take || word1_valid_q || done_valid_q || wr_en_q || hdr_we_q || ev_in_q
      || ev_abort_q;
  assign clk_en = in_valid || in_valid_q || busy || fwd_release || bwd_release || merge_release
      || (cfg_enable != enable_q);

endmodule
