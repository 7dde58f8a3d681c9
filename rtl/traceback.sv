module traceback #(
  parameter int DIRECTION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic        job_parity,
  input  logic        job_aborted,
  input  logic        job_gmsk,
  input  logic [7:0]  job_ns,
  input  logic [3:0]  job_dshift,
  input  logic [2:0]  job_llr_shift,
  input  logic [3:0]  job_rel_cap,
  output logic        idle,

  output logic        read_buffer,
  output logic        dec_en0,
  output logic        diff_en0,
  output logic [8:0]  addr0,
  output logic        dec_en1,
  output logic [8:0]  addr1,
  input  logic [31:0] dec_data0,
  input  logic [31:0] diff_data0,
  input  logic [31:0] dec_data1,

  output logic        tb_valid,
  input  logic        tb_ready,
  output logic        tb_parity,
  output logic [5:0]  tb_index,
  output logic [2:0]  tb_symbol,
  output logic [11:0] tb_rel,
  output logic        tb_gmsk,
  output logic [7:0]  tb_ns,
  output logic [3:0]  tb_dshift,
  output logic [2:0]  tb_llr_shift,

  output logic        done_valid,
  output logic        done_parity,
  output logic        done_aborted,

  output logic        busy
);

  localparam int DEPTH = 5;

  function automatic logic [2:0] gray(input logic [2:0] point);
    case (point)
      3'd0: return 3'b111;
      3'd1: return 3'b011;
      3'd2: return 3'b010;
      3'd3: return 3'b000;
      3'd4: return 3'b001;
      3'd5: return 3'b101;
      3'd6: return 3'b100;
      default: return 3'b110;
    endcase
  endfunction

  // bits b0 b1 b2 at positions 0 1 2
  function automatic logic [2:0] bits_of(input logic [2:0] point, input logic gmsk);
    logic [2:0] code;
    code = gray(point);
    return gmsk ? {2'b00, point[2]} : {code[0], code[1], code[2]};
  endfunction

  function automatic logic [3:0] entry(input logic [31:0] word, input logic [2:0] column);
    return word[4 * column +: 4];
  endfunction

  // job context
  logic       active;
  logic       gmsk;
  logic [3:0] rel_cap;
  logic [5:0] emitted;
  // The survivor store's read select and the parity that goes on to the merge are two copies of one value. With one
  // register, placement put it between the merge and the survivor stores, 2 mm of wire from the store's read
  // multiplexers, and the read path missed setup at placement (runs/placed_timing.rst, fourth base). Each copy now
  // stands beside its own loads.
  logic       job_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      job_buffer <= 1'b0;
      gmsk <= 1'b0;
      tb_ns <= 8'd0;
      tb_dshift <= 4'd0;
      tb_llr_shift <= 3'd0;
      rel_cap <= 4'd0;
      done_aborted <= 1'b0;
    end else if (job_valid) begin
      read_buffer <= job_parity;
      job_buffer <= job_parity;
      gmsk <= job_gmsk;
      tb_ns <= job_ns;
      tb_dshift <= job_dshift;
      tb_llr_shift <= job_llr_shift;
      rel_cap <= job_rel_cap;
      done_aborted <= job_aborted;
    end
  end

  assign tb_parity = job_buffer;
  assign tb_gmsk = gmsk;
  assign done_parity = job_buffer;
  assign idle = !active && !done_valid;
  assign busy = active || done_valid;

  // Positions are issued on even cycles only, so that the port 1 reads of different positions (issue + 2 and
  // issue + 5) never meet. A position is issued only when the queue has room for every symbol in flight.
  logic       phase;
  logic       issuing;
  logic       first_issue;
  logic [5:0] issue_position;
  logic [2:0] last_x0;
  logic [2:0] last_x1;
  logic [2:0] next_x0;
  logic [2:0] next_x1;
  logic [2:0] in_flight;
  logic [2:0] stored;
  logic       issue;
  logic       complete;
  logic       push;
  logic       pop;

  assign next_x0 = first_issue ? 3'd0 : last_x1;
  assign next_x1 = first_issue ? 3'd0 : dec_data0[4 * last_x0 +: 3];
  assign issue = issuing && !phase && 4'(in_flight) + 4'(stored) < 4'(DEPTH);

  assign dec_en0 = issue;
  assign diff_en0 = issue;
  assign addr0 = {issue_position, next_x1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      first_issue <= 1'b0;
      phase <= 1'b0;
      issue_position <= 6'd0;
      last_x0 <= 3'd0;
      last_x1 <= 3'd0;
      in_flight <= 3'd0;
      done_valid <= 1'b0;
      emitted <= 6'd0;
    end else begin
      done_valid <= 1'b0;
      phase <= !phase;
      if (job_valid) begin
        active <= !job_aborted;
        issuing <= !job_aborted;
        first_issue <= 1'b1;
        phase <= 1'b0;
        issue_position <= 6'd60;
        emitted <= 6'd0;
        done_valid <= job_aborted;
      end
      if (issue) begin
        first_issue <= 1'b0;
        last_x0 <= next_x0;
        last_x1 <= next_x1;
        issue_position <= issue_position - 6'd1;
        if (issue_position == 6'd2)
          issuing <= 1'b0;
      end
      in_flight <= in_flight + 3'(issue) - 3'(complete);
      if (pop) begin
        emitted <= emitted + 6'd1;
        if (emitted == 6'd57) begin
          active <= 1'b0;
          done_valid <= 1'b1;
        end
      end
    end
  end

  // per-position records, slot by position modulo 4
  logic [7:1]      tag;
  logic [7:1][1:0] tag_slot;
  logic [3:0][5:0] slot_position;
  logic [3:0][2:0] slot_x1;
  logic [3:0][2:0] slot_x2;
  logic [3:0][2:0] slot_xc;
  logic [3:0][3:0] slot_diff;
  logic [3:0][2:0] slot_y1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tag <= '0;
    else
      tag <= {tag[6:1], issue};
  end

  always_ff @(posedge clk)
    tag_slot <= {tag_slot[6:1], issue_position[1:0]};

  // survivor entry, competitor and its first decision read
  logic [1:0] slot_a;
  logic [3:0] survivor;
  logic [2:0] x2;
  logic [2:0] xc;

  // The column of the survivor and difference reads comes from a two-cycle pipeline of next_x0. tag[2] marks the
  // position issued two cycles before, and its column is the next_x0 of that cycle. Slot registers for it, read
  // through a multiplexer on tag_slot, gave the same value later: the column select then reached the read multiplexers
  // of both survivor memories, 1.1 mm apart, at 2.7 ns, and the read into slot_diff missed setup at placement
  // (runs/placed_timing.rst, fifth base).
  logic [2:0] issued_x0_1;
  logic [2:0] issued_x0_2;

  always_ff @(posedge clk) begin
    issued_x0_1 <= next_x0;
    issued_x0_2 <= issued_x0_1;
  end

  assign slot_a = tag_slot[2];
  assign survivor = entry(dec_data0, issued_x0_2);
  assign x2 = survivor[2:0];
  assign xc = gmsk ? x2 + 3'd4 : survivor[3] ? x2 + 3'd1 : x2 - 3'd1;

  // competitor decisions at s-1 and s-2 on port 1
  logic [1:0] slot_b;
  logic [1:0] slot_c;
  logic [1:0] slot_d;
  logic [2:0] y2;

  assign slot_b = tag_slot[4];
  assign slot_c = tag_slot[5];
  assign slot_d = tag_slot[7];
  assign y2 = dec_data1[4 * slot_xc[slot_d] +: 3];

  assign dec_en1 = tag[2] || tag[5];
  assign addr1 = tag[2] ? {slot_position[slot_a] - 6'd1, xc} : {slot_position[slot_c] - 6'd2, slot_y1[slot_c]};

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_position[issue_position[1:0]] <= issue_position;
      slot_x1[issue_position[1:0]] <= next_x1;
    end
    if (tag[2]) begin
      slot_x2[slot_a] <= x2;
      slot_xc[slot_a] <= xc;
      slot_diff[slot_a] <= entry(diff_data0, issued_x0_2);
    end
    if (tag[4])
      slot_y1[slot_b] <= dec_data1[4 * slot_x1[slot_b] +: 3];
  end

  // reliability of the symbol at s from positions s+1 and s+2
  logic       later_valid;
  logic [2:0] later_y1;
  logic [2:0] later_y2;
  logic [3:0] later_diff;
  logic       latest_valid;
  logic [2:0] latest_y2;
  logic [3:0] latest_diff;
  logic [5:0] position;
  logic [2:0] symbol;
  logic [2:0] symbol_bits;
  logic [2:0] competitor_bits;
  logic [2:0] first_bits;
  logic [2:0] second_bits;
  logic [3:0] own_diff;
  logic [2:0][3:0] rel;

  assign complete = tag[7];
  assign position = slot_position[slot_d];
  assign symbol = slot_x2[slot_d];
  assign own_diff = slot_diff[slot_d];
  assign symbol_bits = bits_of(symbol, gmsk);
  assign competitor_bits = bits_of(slot_xc[slot_d], gmsk);
  assign first_bits = bits_of(later_y1, gmsk);
  assign second_bits = bits_of(latest_y2, gmsk);
  assign push = complete && position != 6'd60;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      rel[b] = gmsk || symbol_bits[b] != competitor_bits[b] ? own_diff : rel_cap;
      if (later_valid && first_bits[b] != symbol_bits[b] && later_diff < rel[b])
        rel[b] = later_diff;
      if (latest_valid && second_bits[b] != symbol_bits[b] && latest_diff < rel[b])
        rel[b] = latest_diff;
      if (gmsk && b > 0)
        rel[b] = 4'd0;
    end
  end

  // later holds position s+1, latest the y2 of position s+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later_valid <= 1'b0;
      latest_valid <= 1'b0;
    end else if (job_valid) begin
      later_valid <= 1'b0;
      latest_valid <= 1'b0;
    end else if (complete) begin
      later_valid <= 1'b1;
      latest_valid <= later_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      later_y1 <= slot_y1[slot_d];
      later_y2 <= y2;
      later_diff <= own_diff;
      latest_y2 <= later_y2;
      latest_diff <= later_diff;
    end
  end

  // output queue
  logic [DEPTH-1:0][20:0] queue;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [5:0]             index;

  assign index = DIRECTION != 0 ? 6'd59 - position : position - 6'd2;
  assign tb_valid = stored != 3'd0;
  assign pop = tb_valid && tb_ready;
  assign {tb_index, tb_symbol, tb_rel} = queue[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (push)
        tail <= tail == 3'(DEPTH - 1) ? 3'd0 : tail + 3'd1;
      if (pop)
        head <= head == 3'(DEPTH - 1) ? 3'd0 : head + 3'd1;
      stored <= stored + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk)
    if (push)
      queue[tail] <= {index, symbol, rel[2], rel[1], rel[0]};

  a_job_idle: assert property (@(posedge clk) disable iff (!rst_n) job_valid |-> idle);
  a_port1_single: assert property (@(posedge clk) disable iff (!rst_n) !(tag[2] && tag[5]));
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> stored < 3'(DEPTH) || pop);

  // the two copies of the job's buffer never differ
  a_buffer_copies: assert property (@(posedge clk) disable iff (!rst_n) job_buffer == read_buffer);

endmodule
