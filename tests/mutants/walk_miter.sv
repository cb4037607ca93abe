module walk_miter (
  input logic        clk,
  input logic        reset_n,
  input logic        level_start,
  input logic [11:0] cfg_width,
  input logic [11:0] cfg_height,
  input logic        step
);

  window_walk gold (
    .clk, .reset_n, .level_start, .cfg_width, .cfg_height, .step,
    .valid(), .index(), .strip(), .row(), .strip_column(), .first_of_strip(), .last_of_strip(),
    .last_of_level(), .last_row(), .last_column(), .fill_dep(), .flow_dep(), .paced_by_fm()
  );

  window_walk_mutant gate (
    .clk, .reset_n, .level_start, .cfg_width, .cfg_height, .step,
    .valid(), .index(), .strip(), .row(), .strip_column(), .first_of_strip(), .last_of_strip(),
    .last_of_level(), .last_row(), .last_column(), .fill_dep(), .flow_dep(), .paced_by_fm()
  );

  // frame sizes as the register file admits them
  always_comb
    if (level_start)
      assume (cfg_width >= 12'd8 && cfg_width <= 12'd2048 && cfg_height >= 12'd8 && cfg_height <= 12'd2048);

  // the pacing walker never steps in the first cycle at a pixel paced by the first map (pace_wait.sv)
  logic advanced;
  logic level_seen;

  logic [11:0] width_before;

  always_ff @(posedge clk) begin
    advanced <= gold.advance;
    width_before <= gold.width_left;
    if (level_start)
      level_seen <= 1'b1;
  end

  always_comb
    assume (!(advanced && gold.paced_by_fm && step));

  // ceil(7 c / 4) for the first window column of a row
  function automatic logic [17:0] first_reach(input logic [2:0] column);
    return 18'((7 * int'(column) + 3) / 4);
  endfunction

  always_comb begin
    // outputs
    assert (gold.valid == gate.valid && gold.index == gate.index && gold.strip == gate.strip && gold.row == gate.row
            && gold.strip_column == gate.strip_column && gold.first_of_strip == gate.first_of_strip
            && gold.last_of_strip == gate.last_of_strip && gold.last_of_level == gate.last_of_level
            && gold.last_row == gate.last_row && gold.last_column == gate.last_column
            && gold.fill_dep == gate.fill_dep && gold.flow_dep == gate.flow_dep
            && gold.paced_by_fm == gate.paced_by_fm);

    // every register but width_last agrees
    assert (gold.fill_cap_upper == gate.fill_cap_upper && gold.height_last_upper == gate.height_last_upper
            && gold.height_penult == gate.height_penult && gold.width_left == gate.width_left
            && gold.column_cap == gate.column_cap && gold.column_first == gate.column_first
            && gold.first_grows == gate.first_grows && gold.final_strip == gate.final_strip
            && gold.next_width_left == gate.next_width_left && gold.next_width_last == gate.next_width_last
            && gold.next_column_cap == gate.next_column_cap && gold.next_column_first == gate.next_column_first
            && gold.next_first_grows == gate.next_first_grows && gold.next_final_strip == gate.next_final_strip
            && gold.next_fill_first == gate.next_fill_first && gold.next_flow_first == gate.next_flow_first
            && gold.row_end == gate.row_end && gold.bottom == gate.bottom
            && gold.last_row_bottom == gate.last_row_bottom && gold.last_row_penult == gate.last_row_penult
            && gold.column_grows == gate.column_grows && gold.fill_reach == gate.fill_reach
            && gold.fill_row == gate.fill_row && gold.fill_below_cap == gate.fill_below_cap
            && gold.flow_row == gate.flow_row);

    // the mutated width_last runs ahead only while the walker waits at the last pixel of a strip
    assert (gate.width_last == gold.width_last
            || (gold.row_end && gold.bottom && gate.width_last == gold.next_width_last));

    // row and fill bookkeeping of a level, so that the last row of a strip is known to lie past the fill
    assert (!gold.valid || level_seen);
    if (gold.valid) begin
      assert (gold.fill_cap == 18'd112 * (18'(gold.height_last) + 18'd1) - 18'd1);
      assert (gold.height_last >= 11'd7);
      assert (gold.row <= gold.height_last && gold.bottom == (gold.row == gold.height_last));
      assert (12'(gold.last_row) == (12'(gold.row) + 12'd3 > 12'(gold.height_last) ? 12'(gold.height_last)
                                                                                   : 12'(gold.row) + 12'd3));
      assert (gold.last_row_bottom == (gold.last_row == gold.height_last));
      assert (gold.fill_row == 18'd112 * 18'(gold.last_row) + 18'd944 + first_reach(gold.column_first));
      assert (gold.width_left >= 12'd1 && gold.final_strip == (gold.width_left <= 12'd58)
              && gold.width_last == (gold.width_left >= 12'd58 ? 6'd57 : gold.width_left[5:0] - 6'd1)
              && gold.column_cap == (gold.width_left >= 12'd61 ? 6'd63 : gold.width_left[5:0] + 6'd2)
              && gold.column_first == (gold.width_left >= 12'd4 ? 3'd6 : gold.width_left[2:0] + 3'd2)
              && gold.first_grows == (gold.width_left >= 12'd5));
      assert (gold.next_width_left == width_before - 12'd58);
      assert (gold.column_first >= 3'd3 && gold.column_first <= 3'd6);
      assert (gold.strip_column <= gold.width_last && gold.row_end == (gold.strip_column == gold.width_last));
      assert (gold.last_column <= gold.column_cap && (!gold.column_grows || gold.last_column < gold.column_cap));
      assert (gold.next_fill_first == 18'd1280 + first_reach(gold.next_column_first)
              || gold.next_column_first < 3'd3);
      assert (gold.fill_reach == 18'd112 * 18'(gold.last_row) + 18'd944 + 18'((7 * int'(gold.last_column) + 3) / 4));
      assert (gold.fill_below_cap == (gold.fill_reach < gold.fill_cap));
      if (gold.row_end && gold.bottom)
        assert (gold.paced_by_fm);
    end
  end

endmodule
