module walk_count (
  input logic        clk,
  input logic        reset_n,
  input logic        level_start,
  input logic [11:0] cfg_width,
  input logic [11:0] cfg_height,
  input logic        step
);

  window_walk u_walk (
    .clk, .reset_n, .level_start, .cfg_width, .cfg_height, .step,
    .valid(), .index(), .strip(), .row(), .strip_column(), .first_of_strip(), .last_of_strip(),
    .last_of_level(), .last_row(), .last_column(), .fill_dep(), .flow_dep(), .paced_by_fm()
  );

  // frame sizes as the register file admits them
  always_comb
    if (level_start)
      assume (cfg_width >= 12'd8 && cfg_width <= 12'd2048 && cfg_height >= 12'd8 && cfg_height <= 12'd2048);

  // the frame of the level, and the pixels of the strips and rows behind the walker
  logic [11:0] width;
  logic [11:0] height;
  logic        level_seen;
  logic [31:0] strip_pixels;
  logic [31:0] row_pixels;

  always_ff @(posedge clk) begin
    if (level_start) begin
      width <= cfg_width;
      height <= cfg_height;
      level_seen <= 1'b1;
      strip_pixels <= '0;
      row_pixels <= '0;
    end else if (u_walk.advance && u_walk.row_end && !u_walk.bottom) begin
      row_pixels <= row_pixels + 32'(u_walk.width_last) + 32'd1;
    end else if (u_walk.advance && u_walk.row_end) begin
      strip_pixels <= strip_pixels + row_pixels + 32'(u_walk.width_last) + 32'd1;
      row_pixels <= '0;
    end
  end

  // The count stays below 36 strips of 58 by 2048 pixels, so the 23-bit count never wraps. Every
  // bound is linear, which keeps the induction quick.
  always_comb begin
`ifdef CONTROL
    assert (u_walk.index < 23'd3);
`else
    assert (u_walk.index <= 23'd4276224);
`endif
    assert (!u_walk.valid || level_seen);
    if (level_seen)
      assert (width >= 12'd8 && width <= 12'd2048 && height >= 12'd8 && height <= 12'd2048);
    if (u_walk.valid) begin
      assert (32'(u_walk.width_left) + 32'd58 * 32'(u_walk.strip) == 32'(width) && u_walk.width_left >= 12'd1);
      assert (u_walk.width_last == (u_walk.width_left >= 12'd58 ? 6'd57 : u_walk.width_left[5:0] - 6'd1)
              && u_walk.final_strip == (u_walk.width_left <= 12'd58));
      assert (32'(u_walk.height_last) + 32'd1 == 32'(height) && u_walk.row <= u_walk.height_last);
      assert (u_walk.strip_column <= u_walk.width_last);
      assert (u_walk.bottom == (u_walk.row == u_walk.height_last)
              && u_walk.row_end == (u_walk.strip_column == u_walk.width_last));
      assert (32'(u_walk.index) == strip_pixels + row_pixels + 32'(u_walk.strip_column));
      assert (strip_pixels <= 32'd118784 * 32'(u_walk.strip) && row_pixels <= 32'd58 * 32'(u_walk.row));
    end
  end

endmodule
