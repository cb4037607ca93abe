module warp_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_en,

  // second-map fill
  input  logic         sm_valid,
  output logic         sm_ready,
  input  logic [127:0] sm_data,

  // coarse flow
  input  logic         cf_valid,
  output logic         cf_ready,
  input  logic [31:0]  cf_data,

  // level
  input  logic         level_start,
  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic         cfg_coarsest,

  // lanes
  input  logic [22:0]  pace_count,
  input  logic [16:0]  lane_row,

  // line-buffer write
  output logic         lb_write,
  output logic [2:0]   lb_bank,
  output logic [6:0]   lb_address,
  output logic [63:0]  lb_data,

  // next sample to issue
  output logic [5:0]   issue_strip,
  output logic [10:0]  issue_row,
  output logic [5:0]   issue_column,
  output logic         issue_end,
  output logic         inputs_done
);

  // streams
  logic [23:0]  fill_limit;
  logic [23:0]  fill_accepted;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic [23:0]  flow_limit;
  logic [23:0]  flow_accepted;
  logic         beat_valid;
  logic [31:0]  beat_data;

  stream_in #(
    .WIDTH (128)
  ) u_fill_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .level_start (level_start),
    .in_valid    (sm_valid),
    .in_ready    (sm_ready),
    .in_data     (sm_data),
    .limit       (fill_limit),
    .accepted    (fill_accepted),
    .out_valid   (fill_valid),
    .out_ready   (fill_ready),
    .out_data    (fill_data)
  );

  // the ring always has room for a beat that the limit let in
  stream_in #(
    .WIDTH (32)
  ) u_flow_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .level_start (level_start),
    .in_valid    (cf_valid),
    .in_ready    (cf_ready),
    .in_data     (cf_data),
    .limit       (flow_limit),
    .accepted    (flow_accepted),
    .out_valid   (beat_valid),
    .out_ready   (1'b1),
    .out_data    (beat_data)
  );

  // sequencing
  logic        cache_row_done;
  logic        issue_next;
  logic        issue;
  logic        sample_in_frame;
  logic        sample_first_strip;
  logic        sample_row_start;
  logic [2:0]  sample_bank;
  logic [4:0]  sample_ring;
  logic [3:0]  sample_rows_above;
  logic [3:0]  sample_rows_below;
  logic [6:0]  sample_cache_limit;
  logic [5:0]  sample_flow_limit;
  logic [1:0]  sample_top_slot;
  logic [1:0]  sample_bottom_slot;

  warp_seq u_seq (
    .clk                (clk),
    .reset_n            (reset_n),
    .level_start        (level_start),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_coarsest       (cfg_coarsest),
    .pace_count         (pace_count),
    .lane_row           (lane_row),
    .fill_accepted      (fill_accepted),
    .flow_accepted      (flow_accepted),
    .fill_limit         (fill_limit),
    .flow_limit         (flow_limit),
    .cache_row_done     (cache_row_done),
    .issue_next         (issue_next),
    .issue              (issue),
    .issue_end          (issue_end),
    .inputs_done        (inputs_done),
    .sample_strip       (issue_strip),
    .sample_row         (issue_row),
    .sample_column      (issue_column),
    .sample_in_frame    (sample_in_frame),
    .sample_first_strip (sample_first_strip),
    .sample_row_start   (sample_row_start),
    .sample_bank        (sample_bank),
    .sample_ring        (sample_ring),
    .sample_rows_above  (sample_rows_above),
    .sample_rows_below  (sample_rows_below),
    .sample_cache_limit (sample_cache_limit),
    .sample_flow_limit  (sample_flow_limit),
    .sample_top_slot    (sample_top_slot),
    .sample_bottom_slot (sample_bottom_slot)
  );

  // coarse flow
  logic [31:0] top_left_flow;
  logic [31:0] top_right_flow;
  logic [31:0] bottom_left_flow;
  logic [31:0] bottom_right_flow;
  logic        flow_valid;
  logic [16:0] flow_x;
  logic [16:0] flow_y;

  flow_rows u_rows (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .level_start        (level_start),
    .cfg_coarsest       (cfg_coarsest),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .issue_next         (issue_next),
    .issue              (issue),
    .sample_in_frame    (sample_in_frame),
    .sample_first_strip (sample_first_strip),
    .sample_pair        (issue_column[5:1]),
    .sample_flow_limit  (sample_flow_limit),
    .sample_top_slot    (sample_top_slot),
    .sample_bottom_slot (sample_bottom_slot),
    .top_left           (top_left_flow),
    .top_right          (top_right_flow),
    .bottom_left        (bottom_left_flow),
    .bottom_right       (bottom_right_flow)
  );

  flow_upsample u_upsample (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cfg_coarsest      (cfg_coarsest),
    .issue             (issue),
    .sample_column_odd (issue_column[0]),
    .sample_row_odd    (issue_row[0]),
    .top_left          (top_left_flow),
    .top_right         (top_right_flow),
    .bottom_left       (bottom_left_flow),
    .bottom_right      (bottom_right_flow),
    .flow_valid        (flow_valid),
    .flow_x            (flow_x),
    .flow_y            (flow_y)
  );

  // warp
  logic        read_valid;
  logic [3:0]  read_banks;
  logic [8:0]  even_row_offset;
  logic [8:0]  odd_row_offset;
  logic [5:0]  even_column_half;
  logic [5:0]  odd_column_half;
  logic        left_odd;
  logic        right_odd;
  logic        top_odd;
  logic        bottom_odd;
  logic [3:0]  weight_x;
  logic [3:0]  weight_y;
  logic [5:0]  read_column;
  logic [2:0]  read_bank;

  warp_addr u_addr (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .issue              (issue),
    .sample_in_frame    (sample_in_frame),
    .sample_first_strip (sample_first_strip),
    .sample_row_start   (sample_row_start),
    .sample_column      (issue_column),
    .sample_bank        (sample_bank),
    .sample_ring        (sample_ring),
    .sample_rows_above  (sample_rows_above),
    .sample_rows_below  (sample_rows_below),
    .sample_cache_limit (sample_cache_limit),
    .flow_valid         (flow_valid),
    .flow_x             (flow_x),
    .flow_y             (flow_y),
    .read_valid         (read_valid),
    .read_banks         (read_banks),
    .even_row_offset    (even_row_offset),
    .odd_row_offset     (odd_row_offset),
    .even_column_half   (even_column_half),
    .odd_column_half    (odd_column_half),
    .left_odd           (left_odd),
    .right_odd          (right_odd),
    .top_odd            (top_odd),
    .bottom_odd         (bottom_odd),
    .weight_x           (weight_x),
    .weight_y           (weight_y),
    .read_column        (read_column),
    .read_bank          (read_bank),
    .cache_row_done     (cache_row_done)
  );

  logic [63:0] top_left_tap;
  logic [63:0] top_right_tap;
  logic [63:0] bottom_left_tap;
  logic [63:0] bottom_right_tap;

  tile_cache u_cache (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .level_start      (level_start),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .read_valid       (read_valid),
    .read_banks       (read_banks),
    .even_row_offset  (even_row_offset),
    .odd_row_offset   (odd_row_offset),
    .even_column_half (even_column_half),
    .odd_column_half  (odd_column_half),
    .left_odd         (left_odd),
    .right_odd        (right_odd),
    .top_odd          (top_odd),
    .bottom_odd       (bottom_odd),
    .top_left         (top_left_tap),
    .top_right        (top_right_tap),
    .bottom_left      (bottom_left_tap),
    .bottom_right     (bottom_right_tap)
  );

  warp_interp u_interp (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .weight_x      (weight_x),
    .weight_y      (weight_y),
    .read_column   (read_column),
    .read_bank     (read_bank),
    .top_left      (top_left_tap),
    .top_right     (top_right_tap),
    .bottom_left   (bottom_left_tap),
    .bottom_right  (bottom_right_tap),
    .lb_write      (lb_write),
    .lb_bank       (lb_bank),
    .lb_address    (lb_address),
    .lb_data       (lb_data)
  );

endmodule
