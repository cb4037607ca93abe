module warp_addr (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // sample at issue
  input  logic        issue,
  input  logic        sample_in_frame,
  input  logic        sample_first_strip,
  input  logic        sample_row_start,
  input  logic [5:0]  sample_column,
  input  logic [2:0]  sample_bank,
  input  logic [4:0]  sample_ring,
  input  logic [3:0]  sample_rows_above,
  input  logic [3:0]  sample_rows_below,
  input  logic [6:0]  sample_cache_limit,

  // upsampled flow
  input  logic        flow_valid,
  input  logic [16:0] flow_x,
  input  logic [16:0] flow_y,

  // clamped coordinates, banks numbered {row parity, column parity}
  output logic        read_valid,
  output logic [3:0]  read_banks,
  output logic [8:0]  even_row_offset,
  output logic [8:0]  odd_row_offset,
  output logic [5:0]  even_column_half,
  output logic [5:0]  odd_column_half,
  output logic        left_odd,
  output logic        right_odd,
  output logic        top_odd,
  output logic        bottom_odd,
  output logic [3:0]  weight_x,
  output logic [3:0]  weight_y,
  output logic [5:0]  read_column,
  output logic [2:0]  read_bank,
  output logic        cache_row_done
);

  logic issued;
  logic held;
  logic coordinate_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
      held <= 1'b0;
      coordinate_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issued <= issue;
      held <= issued;
      coordinate_valid <= flow_valid;
      read_valid <= coordinate_valid;
    end
  end

  // sample fields wait for the flow
  logic       issue_clk;
  logic       held_clk;
  logic       issue_in_frame;
  logic       issue_first_strip;
  logic       issue_row_start;
  logic [5:0] issue_column;
  logic [2:0] issue_bank;
  logic [4:0] issue_ring;
  logic [3:0] issue_rows_above;
  logic [3:0] issue_rows_below;
  logic [6:0] issue_cache_limit;
  logic       held_in_frame;
  logic       held_first_strip;
  logic       held_row_start;
  logic [5:0] held_column;
  logic [2:0] held_bank;
  logic [4:0] held_ring;
  logic [3:0] held_rows_above;
  logic [3:0] held_rows_below;
  logic [6:0] held_cache_limit;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_in_frame <= sample_in_frame;
    issue_first_strip <= sample_first_strip;
    issue_row_start <= sample_row_start;
    issue_column <= sample_column;
    issue_bank <= sample_bank;
    issue_ring <= sample_ring;
    issue_rows_above <= sample_rows_above;
    issue_rows_below <= sample_rows_below;
    issue_cache_limit <= sample_cache_limit;
  end

  always_ff @(posedge held_clk) begin
    held_in_frame <= issue_in_frame;
    held_first_strip <= issue_first_strip;
    held_row_start <= issue_row_start;
    held_column <= issue_column;
    held_bank <= issue_bank;
    held_ring <= issue_ring;
    held_rows_above <= issue_rows_above;
    held_rows_below <= issue_rows_below;
    held_cache_limit <= issue_cache_limit;
  end

  // displacement, keeping the fifth fractional bit as the carry-in for the respin
  logic               round_x;
  logic               round_y;
  logic signed [16:0] shift_x;
  logic signed [16:0] shift_y;
  logic signed [9:0]  offset_x;
  logic signed [7:0]  offset_y;
  logic [6:0]         column_start;

  tie_low u_round_x (
    .low (round_x)
  );

  tie_low u_round_y (
    .low (round_y)
  );

  assign shift_x = ($signed(flow_x) >>> 1) + $signed(17'(flow_x[0] & round_x));
  assign shift_y = ($signed(flow_y) >>> 1) + $signed(17'(flow_y[0] & round_y));

  always_comb begin
    if (shift_x < -17'sd384) begin
      offset_x = -10'sd384;
    end else if (shift_x > 17'sd383) begin
      offset_x = 10'sd383;
    end else begin
      offset_x = shift_x[9:0];
    end
    if (shift_y < -17'sd128) begin
      offset_y = -8'sd128;
    end else if (shift_y > 17'sd127) begin
      offset_y = 8'sd127;
    end else begin
      offset_y = shift_y[7:0];
    end
  end

  // sample j sits at cache column j + 24
  assign column_start = {1'b0, held_column} + 7'd24 + {offset_x[9], offset_x[9:4]};

  logic       coordinate_clk;
  logic [6:0] tap_column;
  logic [3:0] tap_row;
  logic [3:0] fraction_x;
  logic [3:0] fraction_y;
  logic       tap_in_frame;
  logic       tap_first_strip;
  logic       tap_row_start;
  logic [5:0] tap_sample_column;
  logic [2:0] tap_bank;
  logic [4:0] tap_ring;
  logic [3:0] tap_rows_above;
  logic [3:0] tap_rows_below;
  logic [6:0] tap_cache_limit;

  clock_gate u_coordinate_gate (
    .clk         (clk),
    .enable      (flow_valid),
    .test_enable (scan_en),
    .gated_clk   (coordinate_clk)
  );

  always_ff @(posedge coordinate_clk) begin
    tap_column <= column_start;
    tap_row <= offset_y[7:4];
    fraction_x <= offset_x[3:0];
    fraction_y <= offset_y[3:0];
    tap_in_frame <= held_in_frame;
    tap_first_strip <= held_first_strip;
    tap_row_start <= held_row_start;
    tap_sample_column <= held_column;
    tap_bank <= held_bank;
    tap_ring <= held_ring;
    tap_rows_above <= held_rows_above;
    tap_rows_below <= held_rows_below;
    tap_cache_limit <= held_cache_limit;
  end

  // clamp into the frame
  logic [6:0] column_low;
  logic [6:0] left;
  logic [6:0] right;

  assign column_low = tap_first_strip ? 7'd27 : 7'd0;

  always_comb begin
    left = tap_column;
    right = tap_column + 7'd1;
    if (left < column_low) begin
      left = column_low;
    end else if (left > tap_cache_limit) begin
      left = tap_cache_limit;
    end
    if (right < column_low) begin
      right = column_low;
    end else if (right > tap_cache_limit) begin
      right = tap_cache_limit;
    end
  end

  logic signed [4:0] row_low;
  logic signed [4:0] row_high;
  logic signed [4:0] top_delta;
  logic signed [4:0] bottom_delta;

  assign row_low = -$signed({1'b0, tap_rows_above});
  assign row_high = $signed({1'b0, tap_rows_below});

  always_comb begin
    top_delta = 5'(signed'(tap_row));
    bottom_delta = top_delta + 5'sd1;
    if (top_delta < row_low) begin
      top_delta = row_low;
    end else if (top_delta > row_high) begin
      top_delta = row_high;
    end
    if (bottom_delta < row_low) begin
      bottom_delta = row_low;
    end else if (bottom_delta > row_high) begin
      bottom_delta = row_high;
    end
  end

  // ring positions of the two rows, modulo 18
  logic signed [5:0] top_sum;
  logic signed [5:0] bottom_sum;
  logic [4:0]        top_ring;
  logic [4:0]        bottom_ring;

  assign top_sum = $signed({1'b0, tap_ring}) + 6'(top_delta);
  assign bottom_sum = $signed({1'b0, tap_ring}) + 6'(bottom_delta);

  always_comb begin
    if (top_sum < 6'sd0) begin
      top_ring = 5'(top_sum + 6'sd18);
    end else if (top_sum > 6'sd17) begin
      top_ring = 5'(top_sum - 6'sd18);
    end else begin
      top_ring = top_sum[4:0];
    end
    if (bottom_sum < 6'sd0) begin
      bottom_ring = 5'(bottom_sum + 6'sd18);
    end else if (bottom_sum > 6'sd17) begin
      bottom_ring = 5'(bottom_sum - 6'sd18);
    end else begin
      bottom_ring = bottom_sum[4:0];
    end
  end

  // sort by bank
  logic [3:0] even_slot;
  logic [3:0] odd_slot;
  logic [1:0] columns_used;
  logic [1:0] rows_used;

  assign even_slot = top_ring[0] ? bottom_ring[4:1] : top_ring[4:1];
  assign odd_slot = top_ring[0] ? top_ring[4:1] : bottom_ring[4:1];
  assign columns_used = {left[0] | right[0], ~left[0] | ~right[0]};
  assign rows_used = {top_ring[0] | bottom_ring[0], ~top_ring[0] | ~bottom_ring[0]};

  logic clamp_clk;
  logic read_in_frame;
  logic read_row_start;

  clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (coordinate_valid),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    read_banks <= {4{tap_in_frame}} & {rows_used[1] & columns_used[1], rows_used[1] & columns_used[0],
                                       rows_used[0] & columns_used[1], rows_used[0] & columns_used[0]};
    even_row_offset <= 9'(even_slot) * 9'd56;
    odd_row_offset <= 9'(odd_slot) * 9'd56;
    even_column_half <= left[0] ? right[6:1] : left[6:1];
    odd_column_half <= left[0] ? left[6:1] : right[6:1];
    left_odd <= left[0];
    right_odd <= right[0];
    top_odd <= top_ring[0];
    bottom_odd <= bottom_ring[0];
    weight_x <= fraction_x;
    weight_y <= fraction_y;
    read_in_frame <= tap_in_frame;
    read_column <= tap_sample_column;
    read_bank <= tap_bank;
    read_row_start <= tap_row_start;
  end

  assign cache_row_done = read_valid && read_row_start && read_in_frame;

endmodule
