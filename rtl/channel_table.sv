module channel_table #(
  parameter int DIRECTION = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_we,
  input  logic         hdr_set,
  input  logic [4:0]   hdr_beat,
  input  logic [47:0]  hdr_data,

  input  logic         set,
  input  logic         start,
  output logic         ready,

  output logic         eight_psk,
  output logic [7:0]   noise_scale,
  output logic [17:0]  training,

  input  logic         tap_antenna,
  input  logic [2:0]   tap_index,
  output logic [23:0]  prefilter_tap,

  output logic [167:0] tab_h,
  output logic [167:0] tab_hr,
  output logic [3:0]   dshift
);

  localparam int PREFILTER_BEAT = DIRECTION != 0 ? 13 : 1;
  localparam int CHANNEL_BEAT = DIRECTION != 0 ? 21 : 9;
  localparam int TRAINING_LSB = DIRECTION != 0 ? 27 : 9;

  function automatic logic [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047)
      return 12'h7ff;
    else if (value < -13'sd2048)
      return 12'h800;
    else
      return value[11:0];
  endfunction

  function automatic logic [3:0] shift_of(input logic [23:0] power);
    logic [4:0] top;
    top = 5'd0;
    for (int b = 0; b < 24; b++)
      if (power[b])
        top = 5'(b);
    if (top <= 5'd6)
      return 4'd0;
    else if (top >= 5'd21)
      return 4'd15;
    else
      return 4'(top - 5'd6);
  endfunction

  logic [1:0]            type_bit;
  logic [1:0][7:0]       scale;
  logic [1:0][17:0]      train;
  logic [1:0][7:0][47:0] prefilter_beats;
  logic [1:0][6:0][23:0] channel;

  // header capture, both parity sets
  always_ff @(posedge clk) begin
    if (hdr_we) begin
      if (hdr_beat == 5'd0) begin
        type_bit[hdr_set] <= hdr_data[0];
        scale[hdr_set] <= hdr_data[8:1];
        train[hdr_set] <= hdr_data[TRAINING_LSB +: 18];
      end
      for (int j = 0; j < 8; j++)
        if (hdr_beat == 5'(PREFILTER_BEAT + j))
          prefilter_beats[hdr_set][j] <= hdr_data;
      for (int i = 0; i < 7; i++)
        if (hdr_beat == 5'(CHANNEL_BEAT + i / 2))
          channel[hdr_set][i] <= hdr_data[24 * (i % 2) +: 24];
    end
  end

  assign eight_psk = type_bit[set];
  assign noise_scale = scale[set];
  assign training = train[set];
  assign prefilter_tap = prefilter_beats[set][tap_index][24 * tap_antenna +: 24];

  // table sequence
  logic       running;
  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= 4'd0;
      ready <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      count <= 4'd0;
      ready <= 1'b0;
    end else if (running) begin
      count <= count + 4'd1;
      if (count == 4'd12) begin
        running <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // rotation by pi/4, one tap a cycle
  logic [23:0]        rotate_tap;
  logic               tap_valid;
  logic [2:0]         tap_index_q;
  logic [23:0]        tap_q;
  logic               rotate_valid;
  logic [2:0]         rotate_index;
  logic signed [12:0] rotate_difference;
  logic signed [12:0] rotate_sum;
  logic               scale_valid;
  logic [2:0]         scale_index;
  logic signed [20:0] scale_difference;
  logic signed [20:0] scale_sum;
  logic signed [20:0] shifted_difference;
  logic signed [20:0] shifted_sum;

  assign rotate_tap = channel[set][count[2:0]];
  assign shifted_difference = scale_difference >>> 8;
  assign shifted_sum = scale_sum >>> 8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      rotate_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      tap_valid <= running && count < 4'd7;
      rotate_valid <= tap_valid;
      scale_valid <= rotate_valid;
    end
  end

  // The tap is registered before the adders, because the channel registers are spread over the engine's table
  // consumers and the tap select alone takes half the cycle to reach them.
  always_ff @(posedge clk) begin
    tap_index_q <= count[2:0];
    tap_q <= rotate_tap;
    rotate_index <= tap_index_q;
    rotate_difference <= 13'(signed'(tap_q[11:0])) - 13'(signed'(tap_q[23:12]));
    rotate_sum <= 13'(signed'(tap_q[11:0])) + 13'(signed'(tap_q[23:12]));
    scale_index <= rotate_index;
    scale_difference <= 21'(rotate_difference) * 21'sd181;
    scale_sum <= 21'(rotate_sum) * 21'sd181;
    if (start)
      tab_h <= channel[set];
    // Each tap is written through its own constant slice. A variable slice leaves synthesis as a shifted mask with
    // a negative offset, and the simulator reads that netlist as zero for every tap but the first.
    for (int t = 0; t < 7; t++)
      if (scale_valid && scale_index == 3'(t))
        tab_hr[24 * t +: 24] <= {saturate(shifted_sum[12:0]), saturate(shifted_difference[12:0])};
  end

  // power of h0 by shift and add, both components at once
  logic [23:0] power;
  logic [23:0] addend_i;
  logic [23:0] addend_q;
  logic [11:0] multiplier_i;
  logic [11:0] multiplier_q;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [23:0] channel_zero;

  assign channel_zero = channel[set][0];
  assign magnitude_i = channel_zero[11] ? 12'(-channel_zero[11:0]) : channel_zero[11:0];
  assign magnitude_q = channel_zero[23] ? 12'(-channel_zero[23:12]) : channel_zero[23:12];

  always_ff @(posedge clk) begin
    if (start) begin
      power <= 24'd0;
      addend_i <= 24'(magnitude_i);
      addend_q <= 24'(magnitude_q);
      multiplier_i <= magnitude_i;
      multiplier_q <= magnitude_q;
    end else if (running) begin
      power <= power + (multiplier_i[0] ? addend_i : 24'd0) + (multiplier_q[0] ? addend_q : 24'd0);
      addend_i <= addend_i << 1;
      addend_q <= addend_q << 1;
      multiplier_i <= multiplier_i >> 1;
      multiplier_q <= multiplier_q >> 1;
      if (count == 4'd12)
        dshift <= shift_of(power);
    end
  end

endmodule
