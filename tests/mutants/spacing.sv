module spacing (
  input logic        clk,
  input logic        reset_n,
  input logic        level_start,
  input logic [11:0] cfg_width,
  input logic [11:0] cfg_height,
  input logic        cfg_coarsest,
  input logic [22:0] pace_count,
  input logic [16:0] lane_row,
  input logic [23:0] fill_accepted,
  input logic [23:0] flow_accepted,
  input logic        cache_row_done,
  input logic [31:0] top_left,
  input logic [31:0] top_right,
  input logic [31:0] bottom_left,
  input logic [31:0] bottom_right
);

  logic        issue;
  logic [5:0]  sample_column;
  logic [10:0] sample_row;
  logic        flow_valid;
  logic [16:0] flow_x;
  logic [16:0] flow_y;
  logic        read_valid;

  warp_seq u_seq (
    .clk, .reset_n, .level_start, .cfg_width, .cfg_height, .cfg_coarsest, .pace_count, .lane_row,
    .fill_accepted, .flow_accepted, .fill_limit(), .flow_limit(), .cache_row_done,
    .issue_next(), .issue, .issue_end(), .inputs_done(),
    .sample_strip(), .sample_row, .sample_column, .sample_in_frame(), .sample_first_strip(), .sample_row_start(),
    .sample_bank(), .sample_ring(), .sample_rows_above(), .sample_rows_below(), .sample_cache_limit(),
    .sample_flow_limit(), .sample_top_slot(), .sample_bottom_slot()
  );

  flow_upsample u_upsample (
    .clk, .reset_n, .scan_en(1'b0), .cfg_coarsest, .issue, .sample_column_odd(sample_column[0]),
    .sample_row_odd(sample_row[0]), .top_left, .top_right, .bottom_left, .bottom_right,
    .flow_valid, .flow_x, .flow_y
  );

  warp_addr u_addr (
    .clk, .reset_n, .scan_en(1'b0), .issue, .sample_in_frame(1'b1), .sample_first_strip(1'b0),
    .sample_row_start(1'b0), .sample_column(6'd0), .sample_bank(3'd0), .sample_ring(5'd0),
    .sample_rows_above(4'd0), .sample_rows_below(4'd0), .sample_cache_limit(7'd0),
    .flow_valid, .flow_x, .flow_y,
    .read_valid, .read_banks(), .even_row_offset(), .odd_row_offset(), .even_column_half(), .odd_column_half(),
    .left_odd(), .right_odd(), .top_odd(), .bottom_odd(), .weight_x(), .weight_y(), .read_column(), .read_bank(),
    .cache_row_done()
  );

  // issue and read_valid never on two cycles in a row
  logic issue_before;
  logic read_before;
  logic read_earlier;

  always_ff @(posedge clk) begin
    issue_before <= issue;
    read_before <= read_valid;
    read_earlier <= read_before;
  end

  always_comb begin
`ifdef CONTROL
    assert (!(read_valid && read_earlier));
`else
    assert (!(issue && issue_before));
    assert (!(read_valid && read_before));
`endif
  end

endmodule
