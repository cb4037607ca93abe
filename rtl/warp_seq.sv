module warp_seq (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        level_start,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic        cfg_coarsest,
  input  logic [22:0] pace_count,
  input  logic [16:0] lane_row,

  // port limits
  input  logic [23:0] fill_accepted,
  input  logic [23:0] flow_accepted,
  output logic [23:0] fill_limit,
  output logic [23:0] flow_limit,
  input  logic        cache_row_done,

  // issue
  output logic        issue_next,
  output logic        issue,
  output logic        issue_end,
  output logic        inputs_done,

  // next sample to issue
  output logic [5:0]  sample_strip,
  output logic [10:0] sample_row,
  output logic [5:0]  sample_column,
  output logic        sample_in_frame,
  output logic        sample_first_strip,
  output logic        sample_row_start,
  output logic [2:0]  sample_bank,
  output logic [4:0]  sample_ring,
  output logic [3:0]  sample_rows_above,
  output logic [3:0]  sample_rows_below,
  output logic [6:0]  sample_cache_limit,
  output logic [5:0]  sample_flow_limit,
  output logic [1:0]  sample_top_slot,
  output logic [1:0]  sample_bottom_slot
);

  // level constants
  logic [17:0] strip_fill;
  logic [15:0] strip_flow;
  logic [17:0] level_strip_fill;
  logic [10:0] level_flow_rows;
  logic [15:0] level_strip_flow;

  // 112 H as 128 H - 16 H modulo 2^18: bit 11 of H times 128 is 2^18 and drops out, while 16 H keeps
  // it, so that H = 2048 gives 229,376.
  assign level_strip_fill = {cfg_height[10:0], 7'd0} - {2'd0, cfg_height, 4'd0};
  assign level_flow_rows = cfg_height[11:1] + {10'd0, cfg_height[0]};
  assign level_strip_flow = {level_flow_rows[10:0], 5'd0} + {5'd0, level_flow_rows};

  always_ff @(posedge clk) begin
    if (level_start) begin
      strip_fill <= level_strip_fill;
      strip_flow <= level_strip_flow;
    end
  end

  // level totals, one strip a cycle
  logic [11:0] total_column;
  logic [23:0] fill_total;
  logic [23:0] flow_total;

  always_ff @(posedge clk) begin
    if (!reset_n || level_start) begin
      total_column <= '0;
      fill_total <= '0;
      flow_total <= '0;
    end else if (total_column < cfg_width) begin
      total_column <= total_column + 12'd58;
      fill_total <= fill_total + {6'd0, strip_fill};
      flow_total <= flow_total + {8'd0, strip_flow};
    end
  end

  // position of the next sample
  logic [11:0] strip_remaining;
  logic [5:0]  last_column;
  logic [5:0]  frame_last_column;
  logic        last_strip;
  logic [16:0] global_row;
  logic [17:0] room_row;
  logic [10:0] rows_left;
  logic [23:0] strip_end;
  logic [23:0] end_less_one;
  logic [23:0] end_less_row;
  logic [19:0] strip_end_upper;
  logic [18:0] end_less_row_upper;
  logic [23:0] fill_row;
  logic [23:0] fill_need;
  logic [23:0] flow_row;
  logic [23:0] flow_need;
  logic [23:0] flow_room;
  logic        running;

  assign sample_first_strip = sample_strip == 6'd0;
  assign sample_in_frame = (!sample_first_strip || sample_column >= 6'd3) && sample_column <= frame_last_column;
  assign sample_row_start = sample_in_frame && global_row != 17'd0 && sample_column == (sample_first_strip ? 6'd3 : 6'd0);
  assign sample_bank = global_row[2:0];
  assign sample_rows_below = rows_left > 11'd8 ? 4'd8 : rows_left[3:0];

  // advance
  logic        row_end;
  logic        strip_end_reached;
  logic [10:0] row_next;
  logic [4:0]  ring_next;
  logic [1:0]  top_step;
  logic        bottom_step;
  logic [23:0] fill_row_next;
  logic [23:0] strip_end_next;
  logic [23:0] fill_need_next;

  assign row_end = sample_column == last_column;
  assign strip_end_reached = row_end && rows_left == 11'd0;
  assign row_next = sample_row + 11'd1;
  assign ring_next = sample_ring == 5'd17 ? 5'd0 : sample_ring + 5'd1;

  // strip geometry from the columns left in the frame
  logic [11:0] remaining_next;
  logic [5:0]  strip_width_next;
  logic [11:0] cache_limit_wide;
  logic [11:0] flow_limit_wide;

  assign remaining_next = level_start ? cfg_width : strip_remaining - 12'd58;
  assign strip_width_next = remaining_next > 12'd58 ? 6'd58 : remaining_next[5:0];
  assign cache_limit_wide = remaining_next + 12'd26;
  assign flow_limit_wide = {1'b0, remaining_next[11:1]} + {11'd0, remaining_next[0]} + 12'd1;

  always_ff @(posedge clk) begin
    if (level_start || (issue && strip_end_reached && !last_strip)) begin
      strip_remaining <= remaining_next;
      last_column <= strip_width_next + 6'd5;
      frame_last_column <= remaining_next > 12'd61 ? 6'd63 : remaining_next[5:0] + 6'd2;
      last_strip <= remaining_next <= 12'd58;
      sample_cache_limit <= cache_limit_wide > 12'd127 ? 7'd127 : cache_limit_wide[6:0];
      sample_flow_limit <= flow_limit_wide > 12'd63 ? 6'd63 : flow_limit_wide[5:0];
    end
  end

  // coarse rows of the next sample row, max(0, (w - 1) >> 1) on top and min((w + 1) >> 1, Hc - 1) below
  always_comb begin
    if (strip_end_reached) begin
      top_step = {cfg_height[0], ~cfg_height[0]};
      bottom_step = 1'b1;
    end else begin
      top_step = {1'b0, row_next[0] && row_next != 11'd1};
      bottom_step = row_next[0] && rows_left != 11'd1;
    end
  end

  // fill prefix of the sample, min(112 H - 1, D(j, w)) from the strip start. The clamp is found by
  // equality and by compares against registered copies of the strip end, away from the adders.
  logic [23:0] fill_step;
  logic        fill_at_end;

  assign fill_step = fill_need + (sample_column[1:0] == 2'd3 ? 24'd1 : 24'd2);
  assign fill_at_end = fill_need == strip_end || (sample_column[1:0] != 2'd3 && fill_need == end_less_one);
  assign fill_row_next = strip_end_reached ? strip_end + 24'd945 : fill_row + 24'd112;
  assign strip_end_next = strip_end + {6'd0, strip_fill};

  // The strip fill is a multiple of 16, so the strip end always ends in 4'hf and its copies share
  // its upper bits. Only the bits that vary are stored: synthesis drops constant and repeated bits
  // of registers without reset, which then have no partner in the comparison with the RTL.
  logic [23:0] level_end_less_row;
  logic [23:0] end_less_row_next;

  assign level_end_less_row = {6'd0, level_strip_fill} - 24'd112;
  assign end_less_row_next = strip_end_next - 24'd111;
  assign strip_end = {strip_end_upper, 4'hf};
  assign end_less_one = {strip_end_upper, 4'he};
  assign end_less_row = {end_less_row_upper, strip_end_upper[0], 4'h0};

  always_comb begin
    if (!row_end) begin
      fill_need_next = fill_at_end ? strip_end : fill_step;
    end else if (!strip_end_reached) begin
      fill_need_next = fill_row >= end_less_row ? strip_end : fill_row_next;
    end else begin
      fill_need_next = cfg_height == 12'd8 ? strip_end_next : fill_row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (level_start) begin
      sample_strip <= '0;
      sample_row <= '0;
      sample_column <= '0;
      global_row <= '0;
      room_row <= -18'sd4;
      sample_ring <= '0;
      sample_rows_above <= '0;
      rows_left <= cfg_height[10:0] - 11'd1;
      strip_end_upper <= {6'd0, level_strip_fill[17:4]} - 20'd1;
      end_less_row_upper <= level_end_less_row[23:5];
      fill_row <= 24'd944;
      fill_need <= {6'd0, level_strip_fill} > 24'd944 ? 24'd944 : {6'd0, level_strip_fill} - 24'd1;
      sample_top_slot <= '0;
      sample_bottom_slot <= '0;
      flow_row <= 24'd1;
      flow_need <= 24'd1;
      flow_room <= 24'd99;
    end else if (issue && !row_end) begin
      sample_column <= sample_column + 6'd1;
      fill_need <= fill_need_next;
      flow_need <= flow_need + {23'd0, sample_column[0]};
    end else if (issue && !(strip_end_reached && last_strip)) begin
      sample_column <= '0;
      global_row <= global_row + 17'd1;
      room_row <= room_row + 18'd1;
      sample_ring <= ring_next;
      fill_row <= fill_row_next;
      fill_need <= fill_need_next;
      if (strip_end_reached) begin
        sample_strip <= sample_strip + 6'd1;
        sample_row <= '0;
        sample_rows_above <= '0;
        rows_left <= cfg_height[10:0] - 11'd1;
        strip_end_upper <= strip_end_next[23:4];
        end_less_row_upper <= end_less_row_next[23:5];
      end else begin
        sample_row <= row_next;
        sample_rows_above <= sample_rows_above == 4'd8 ? 4'd8 : sample_rows_above + 4'd1;
        rows_left <= rows_left - 11'd1;
      end
      case (top_step)
        2'd1: sample_top_slot <= sample_top_slot == 2'd2 ? 2'd0 : sample_top_slot + 2'd1;
        2'd2: sample_top_slot <= sample_top_slot == 2'd0 ? 2'd2 : sample_top_slot - 2'd1;
        default: ;
      endcase
      flow_room <= flow_room + (top_step == 2'd2 ? 24'd66 : top_step == 2'd1 ? 24'd33 : 24'd0);
      if (bottom_step) begin
        sample_bottom_slot <= sample_bottom_slot == 2'd2 ? 2'd0 : sample_bottom_slot + 2'd1;
        flow_row <= flow_row + 24'd33;
        flow_need <= flow_row + 24'd33;
      end else begin
        flow_need <= flow_row;
      end
    end
  end

  // issue decision, one cycle ahead of the issue. The line buffer has room for global row G when the
  // lanes are on G - 4 or later, kept as G - 4 so that no add sits in front of the compare.
  logic        room;
  logic        fill_ready;
  logic        flow_ready;

  assign room = $signed(room_row) <= $signed({1'b0, lane_row});
  assign fill_ready = fill_accepted > fill_need;
  assign flow_ready = cfg_coarsest || flow_accepted > flow_need;
  assign issue_next = running && !issue && room && (!sample_in_frame || (fill_ready && flow_ready));

  always_ff @(posedge clk) begin
    if (!reset_n || level_start) begin
      issue <= 1'b0;
    end else begin
      issue <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      issue_end <= 1'b0;
    end else if (level_start) begin
      running <= 1'b1;
      issue_end <= 1'b0;
    end else if (issue && strip_end_reached && last_strip) begin
      running <= 1'b0;
      issue_end <= 1'b1;
    end
  end

  // tile-cache room, rows up to nine below the newest row read
  logic [23:0] room_limit;

  always_ff @(posedge clk) begin
    if (level_start) begin
      room_limit <= 24'd1120;
    end else if (cache_row_done) begin
      room_limit <= room_limit + 24'd112;
    end
  end

  // fill pacing
  logic        walk_valid;
  logic [22:0] walk_index;
  logic [5:0]  walk_strip;
  logic        walk_last_of_strip;
  logic [10:0] walk_last_row;
  logic [5:0]  walk_last_column;
  logic [17:0] walk_fill_dep;
  logic        walk_paced_by_fm;
  logic        walk_step;
  logic [23:0] walk_base;
  logic [23:0] paced_beat;
  logic        issue_reached;
  logic        pace_open;

  window_walk u_walk (
    .clk            (clk),
    .reset_n        (reset_n),
    .level_start    (level_start),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .step           (walk_step),
    .valid          (walk_valid),
    .index          (walk_index),
    .strip          (walk_strip),
    .row            (),
    .strip_column   (),
    .first_of_strip (),
    .last_of_strip  (walk_last_of_strip),
    .last_of_level  (),
    .last_row       (walk_last_row),
    .last_column    (walk_last_column),
    .fill_dep       (walk_fill_dep),
    .flow_dep       (),
    .paced_by_fm    (walk_paced_by_fm)
  );

  // the paced beat is registered and lags the walk by a cycle after every step. A stale value belongs
  // to an earlier pixel, so it only holds the limit lower, and the walk does not step on it.
  logic        walk_stepped;
  logic [23:0] paced_after;

  // On the level start walk_base is being loaded and may hold its power-up value, so the pair is
  // loaded with 0 and 1 instead. fill_room is 0 in the cycle after, so the caps are 0 either way,
  // and walk_stepped, set by the level start, keeps the walk from comparing on the pair then; a
  // four-state model now sees the caps known.
  always_ff @(posedge clk) begin
    if (level_start) begin
      paced_beat <= '0;
      paced_after <= 24'd1;
    end else begin
      paced_beat <= walk_base + {6'd0, walk_fill_dep};
      paced_after <= walk_base + {6'd0, walk_fill_dep} + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || level_start) begin
      walk_stepped <= 1'b1;
    end else begin
      walk_stepped <= walk_step;
    end
  end

  assign walk_step = walk_valid && (walk_paced_by_fm || (!walk_stepped && fill_accepted > paced_beat));

  always_ff @(posedge clk) begin
    if (level_start) begin
      walk_base <= '0;
    end else if (walk_step && walk_last_of_strip) begin
      walk_base <= walk_base + {6'd0, strip_fill};
    end
  end

  assign issue_reached = {sample_strip, sample_row, sample_column} >= {walk_strip, walk_last_row, walk_last_column};
  assign pace_open = pace_count >= walk_index && (issue_end || issue_reached);

  // limits, both pacing candidates compared ahead of the pacing decision
  logic [23:0] fill_room;
  logic [23:0] beat_cap;
  logic [23:0] after_cap;
  logic [23:0] fill_cap;
  logic [23:0] flow_cap;

  always_ff @(posedge clk) begin
    if (level_start) begin
      fill_room <= '0;
    end else begin
      fill_room <= room_limit < fill_total ? room_limit : fill_total;
    end
  end

  assign beat_cap = walk_valid && paced_beat < fill_room ? paced_beat : fill_room;
  assign after_cap = walk_valid && paced_after < fill_room ? paced_after : fill_room;
  assign fill_cap = walk_paced_by_fm || pace_open ? after_cap : beat_cap;
  assign flow_cap = !issue_end && flow_room < flow_total ? flow_room : flow_total;

  // nothing is taken before the first level
  logic level_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_open <= 1'b0;
    end else if (level_start) begin
      level_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || level_start || !level_open) begin
      fill_limit <= '0;
      flow_limit <= '0;
    end else begin
      fill_limit <= fill_cap;
      flow_limit <= cfg_coarsest ? 24'd0 : flow_cap;
    end
  end

  // every fill and coarse-flow beat of the level taken, placeholders included
  always_ff @(posedge clk)
    inputs_done <= fill_accepted == fill_total && (cfg_coarsest || flow_accepted == flow_total);

endmodule
