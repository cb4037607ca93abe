module window_walk (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        level_start,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic        step,
  output logic        valid,
  output logic [22:0] index,
  output logic [5:0]  strip,
  output logic [10:0] row,
  output logic [5:0]  strip_column,
  output logic        first_of_strip,
  output logic        last_of_strip,
  output logic        last_of_level,
  output logic [10:0] last_row,
  output logic [5:0]  last_column,
  output logic [17:0] fill_dep,
  output logic [15:0] flow_dep,
  output logic        paced_by_fm
);

  // level constants
  logic [17:0] fill_cap;
  logic [13:0] fill_cap_upper;
  logic [10:0] height_last;
  logic [9:0]  height_last_upper;
  logic [10:0] height_penult;
  logic        height_even;

  // current strip
  logic [11:0] width_left;
  logic [5:0]  width_last;
  logic [5:0]  column_cap;
  logic [2:0]  column_first;
  logic        first_grows;
  logic        final_strip;

  // next strip, ready long before the strip change (a strip has at least eight pixels)
  logic [11:0] next_width_left;
  logic [5:0]  next_width_last;
  logic [5:0]  next_column_cap;
  logic [2:0]  next_column_first;
  logic        next_first_grows;
  logic        next_final_strip;
  logic [17:0] next_fill_first;
  logic [15:0] next_flow_first;

  // current pixel
  logic        row_end;
  logic        bottom;
  logic        column_grows;
  logic        last_row_bottom;
  logic        last_row_penult;
  logic [17:0] fill_reach;
  logic [17:0] fill_row;
  logic        fill_below_cap;
  logic [15:0] flow_row;

  assign last_of_strip = row_end & bottom;
  assign last_of_level = row_end & bottom & final_strip;

  // next strip geometry
  logic [11:0] ahead_left;
  logic [2:0]  ahead_first;

  assign ahead_left = width_left - 12'd58;
  assign ahead_first = (ahead_left >= 12'd4) ? 3'd6 : ahead_left[2:0] + 3'd2;

  always_ff @(posedge clk) begin
    next_width_left <= ahead_left;
    next_width_last <= (ahead_left >= 12'd58) ? 6'd57 : ahead_left[5:0] - 6'd1;
    next_column_cap <= (ahead_left >= 12'd61) ? 6'd63 : ahead_left[5:0] + 6'd2;
    next_column_first <= ahead_first;
    next_first_grows <= ahead_left >= 12'd5;
    next_final_strip <= ahead_left <= 12'd58;
    case (ahead_first)
      3'd3:    next_fill_first <= 18'd1286;
      3'd4:    next_fill_first <= 18'd1287;
      3'd5:    next_fill_first <= 18'd1289;
      default: next_fill_first <= 18'd1291;
    endcase
    case (ahead_first)
      3'd3:    next_flow_first <= 16'd68;
      3'd6:    next_flow_first <= 16'd70;
      default: next_flow_first <= 16'd69;
    endcase
  end

  // step cases
  logic advance;

  assign advance = step & valid;

  logic        last_row_grows;
  logic        flow_row_grows;
  logic [10:0] row_next;
  logic [10:0] last_row_next;
  logic [5:0]  column_next;
  logic [5:0]  last_column_next;
  logic [17:0] fill_reach_next;
  logic [17:0] fill_row_next;
  logic [15:0] flow_row_next;

  assign last_row_grows = ~last_row_bottom;
  assign flow_row_grows = last_row_grows & ~last_row[0] & ~(height_even & last_row_penult);
  assign row_next = row + 11'd1;
  assign last_row_next = last_row + {10'd0, last_row_grows};
  assign column_next = strip_column + 6'd1;
  assign last_column_next = last_column + {5'd0, column_grows};
  assign fill_row_next = fill_row + (last_row_grows ? 18'd112 : 18'd0);
  assign flow_row_next = flow_row + (flow_row_grows ? 16'd33 : 16'd0);

  // ceil(7 j / 4) grows by 1 after j = 3 mod 4 and by 2 otherwise
  always_comb begin
    if (!row_end)
      fill_reach_next = fill_reach + {16'd0, column_grows & ~(&last_column[1:0]), column_grows & (&last_column[1:0])};
    else if (!bottom)
      fill_reach_next = fill_row_next;
    else
      fill_reach_next = next_fill_first;
  end

  // the fill beat paces a pixel only when it is new and D lies inside the strip's fill
  logic fill_grows;
  logic fill_within_next;

  assign fill_within_next = fill_reach_next <= fill_cap;

  always_comb begin
    if (!row_end)
      fill_grows = column_grows & fill_below_cap;
    else if (!bottom)
      fill_grows = last_row_grows & fill_below_cap;
    else
      fill_grows = 1'b1;
  end

  // level start
  logic [17:0] height_fill;
  logic [10:0] level_height_last;

  assign height_fill = {cfg_height, 6'd0} + {1'b0, cfg_height, 5'd0} + {2'b0, cfg_height, 4'd0} - 18'd1;
  assign level_height_last = cfg_height[10:0] - 11'd1;

  // Constant bits, and bits that repeat another register's, are not stored: synthesis drops them from
  // a register without reset, and they then have no partner in the comparison with the RTL. 112 H - 1
  // always ends in 4'hf, and bit 0 of H - 1 and the evenness of H are the inverse of bit 0 of H - 2.
  assign fill_cap = {fill_cap_upper, 4'hf};
  assign height_last = {height_last_upper, ~height_penult[0]};
  assign height_even = ~height_penult[0];

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else if (level_start)
      valid <= 1'b1;
    else if (advance && row_end && bottom && final_strip)
      valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (level_start) begin
      fill_cap_upper <= height_fill[17:4];
      height_last_upper <= level_height_last[10:1];
      height_penult <= cfg_height[10:0] - 11'd2;
      width_left <= cfg_width;
      width_last <= (cfg_width >= 12'd58) ? 6'd57 : cfg_width[5:0] - 6'd1;
      column_cap <= (cfg_width >= 12'd61) ? 6'd63 : cfg_width[5:0] + 6'd2;
      column_first <= 3'd6;
      first_grows <= 1'b1;
      final_strip <= cfg_width <= 12'd58;
      index <= '0;
      strip <= '0;
      row <= '0;
      strip_column <= '0;
      first_of_strip <= 1'b1;
      row_end <= 1'b0;
      bottom <= 1'b0;
      last_row <= 11'd3;
      last_row_bottom <= 1'b0;
      last_row_penult <= 1'b0;
      last_column <= 6'd6;
      column_grows <= 1'b1;
      fill_reach <= 18'd1291;
      fill_row <= 18'd1291;
      fill_below_cap <= cfg_height >= 12'd12;
      fill_dep <= (cfg_height >= 12'd12) ? 18'd1291 : height_fill;
      flow_row <= 16'd70;
      flow_dep <= 16'd70;
      paced_by_fm <= cfg_height < 12'd12;
    end else if (advance) begin
      index <= index + 23'd1;
      fill_reach <= fill_reach_next;
      fill_below_cap <= fill_reach_next < fill_cap;
      fill_dep <= (fill_reach_next < fill_cap) ? fill_reach_next : fill_cap;
      paced_by_fm <= ~(fill_grows & fill_within_next);

      if (!row_end) begin
        strip_column <= column_next;
        first_of_strip <= 1'b0;
        row_end <= column_next == width_last;
        last_column <= last_column_next;
        column_grows <= column_grows & (last_column_next != column_cap);
        flow_dep <= flow_dep + {15'd0, column_grows & last_column[0]};
      end else if (!bottom) begin
        row <= row_next;
        strip_column <= '0;
        first_of_strip <= 1'b0;
        row_end <= width_last == 6'd0;
        bottom <= row_next == height_last;
        last_row <= last_row_next;
        last_row_bottom <= last_row_next == height_last;
        last_row_penult <= last_row_next == height_penult;
        last_column <= {3'd0, column_first};
        column_grows <= first_grows;
        fill_row <= fill_row_next;
        flow_row <= flow_row_next;
        flow_dep <= flow_row_next;
      end else begin
        strip <= strip + 6'd1;
        row <= '0;
        strip_column <= '0;
        first_of_strip <= 1'b1;
        row_end <= next_width_last == 6'd0;
        bottom <= 1'b0;
        last_row <= 11'd3;
        last_row_bottom <= 1'b0;
        last_row_penult <= 1'b0;
        last_column <= {3'd0, next_column_first};
        column_grows <= next_first_grows;
        width_left <= next_width_left;
        width_last <= next_width_last;
        column_cap <= next_column_cap;
        column_first <= next_column_first;
        first_grows <= next_first_grows;
        final_strip <= next_final_strip;
        fill_row <= next_fill_first;
        flow_row <= next_flow_first;
        flow_dep <= next_flow_first;
      end
    end
  end

endmodule
