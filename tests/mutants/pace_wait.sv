module pace_wait (
  input logic         clk,
  input logic         rst_n,
  input logic         reset_n,
  input logic         start_pulse,
  input logic         ctrl_coarsest,
  input logic [11:0]  frame_width,
  input logic [11:0]  frame_height,
  input logic         level_end_beat,
  input logic         inputs_done,
  input logic [5:0]   issue_strip,
  input logic [10:0]  issue_row,
  input logic [5:0]   issue_column,
  input logic         issue_end,
  input logic         fm_waiting,
  input logic         fm_valid,
  input logic [127:0] fm_data,
  input logic         fm_beat_ready
);

  // the scheduler with the first-map port whose count it paces, as kafue_corr connects them
  logic        level_start;
  logic [23:0] fm_accepted;
  logic [23:0] fm_limit;

  corr_sched #(
    .LANE_MULTS (4)
  ) u_sched (
    .clk, .reset_n, .start_pulse, .ctrl_coarsest, .frame_width, .frame_height, .quant_scale(8'd0),
    .quant_shift(5'd0), .level_end_beat, .inputs_done, .level_start, .cfg_coarsest(), .cfg_width(),
    .cfg_height(), .cfg_scale(), .cfg_shift(), .core_busy(), .core_done(), .issue_strip, .issue_row,
    .issue_column, .issue_end, .pace_count(), .lane_row(), .fm_accepted, .fm_limit, .fm_waiting, .fm_hold(),
    .fm_read_first(), .fm_read_second(), .fm_load(), .fm_slice(), .lb_read(), .lb_read_address(),
    .rotate_load(), .rotate_base(), .rotate_rows(), .lane_valid(), .lane_first(), .lane_last(),
    .beat_strip_end(), .beat_level_end()
  );

  stream_in #(
    .WIDTH (128)
  ) u_fm_in (
    .clk, .rst_n, .reset_n, .level_start, .in_valid(fm_valid), .in_ready(), .in_data(fm_data), .limit(fm_limit),
    .accepted(fm_accepted), .out_valid(), .out_ready(fm_beat_ready), .out_data()
  );

  // the registered reset follows the pin by a cycle
  logic pin_before;

  always_ff @(posedge clk)
    pin_before <= rst_n;

  always_comb
    assume (reset_n == pin_before);

  // frame sizes as the register file admits them, and the walker's count below wrapping (walk_count.sv)
  always_comb begin
    if (start_pulse)
      assume (frame_width >= 12'd8 && frame_width <= 12'd2048 && frame_height >= 12'd8 && frame_height <= 12'd2048);
    assume (u_sched.u_pace_walk.index <= 23'd4276224);
  end

  // count of the pacing walker a cycle earlier, and whether it stepped then
  logic [22:0] index_before;
  logic        advanced;

  always_ff @(posedge clk) begin
    index_before <= u_sched.u_pace_walk.index;
    advanced <= u_sched.u_pace_walk.advance;
  end

  always_comb begin
`ifdef CONTROL
    assert (!(u_sched.u_pace_walk.paced_by_fm && u_sched.pace_step));
`else
    // no step in the first cycle at a pixel paced by the first map
    assert (!(advanced && u_sched.u_pace_walk.paced_by_fm && u_sched.pace_step));
`endif

    // the port takes no beat beyond the limit the walker allowed a cycle earlier
    assert (u_sched.pace_limit <= {1'b0, u_sched.u_pace_walk.index} + 24'd1);
    assert (fm_limit <= {1'b0, u_sched.u_pace_walk.index} + 24'd1);
    assert (fm_accepted <= {1'b0, index_before} + 24'd1);
  end

endmodule
