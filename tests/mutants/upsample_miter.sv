module upsample_miter (
  input logic        clk,
  input logic        reset_n,
  input logic        cfg_coarsest,
  input logic        issue,
  input logic        sample_column_odd,
  input logic        sample_row_odd,
  input logic [31:0] top_left,
  input logic [31:0] top_right,
  input logic [31:0] bottom_left,
  input logic [31:0] bottom_right
);

  logic        gold_valid;
  logic [16:0] gold_x;
  logic [16:0] gold_y;
  logic        gate_valid;
  logic [16:0] gate_x;
  logic [16:0] gate_y;

  flow_upsample gold (
    .clk, .reset_n, .scan_en(1'b0), .cfg_coarsest, .issue, .sample_column_odd, .sample_row_odd,
    .top_left, .top_right, .bottom_left, .bottom_right,
    .flow_valid(gold_valid), .flow_x(gold_x), .flow_y(gold_y)
  );

  flow_upsample_mutant gate (
    .clk, .reset_n, .scan_en(1'b0), .cfg_coarsest, .issue, .sample_column_odd, .sample_row_odd,
    .top_left, .top_right, .bottom_left, .bottom_right,
    .flow_valid(gate_valid), .flow_x(gate_x), .flow_y(gate_y)
  );

  // warp_seq never issues on two cycles in a row (spacing.sv)
  logic issue_before;

  always_ff @(posedge clk)
    issue_before <= issue;

  always_comb begin
`ifndef FREE_ISSUE
    assume (!(issue && issue_before));
`endif
    assert (gold_valid == gate_valid && gold_x == gate_x && gold_y == gate_y);
  end

endmodule
