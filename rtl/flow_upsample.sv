module flow_upsample (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        cfg_coarsest,
  input  logic        issue,
  input  logic        sample_column_odd,
  input  logic        sample_row_odd,
  input  logic [31:0] top_left,
  input  logic [31:0] top_right,
  input  logic [31:0] bottom_left,
  input  logic [31:0] bottom_right,
  output logic        flow_valid,
  output logic [16:0] flow_x,
  output logic [16:0] flow_y
);

  logic issued;
  logic top_valid;
  logic bottom_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
      top_valid <= 1'b0;
      bottom_valid <= 1'b0;
      flow_valid <= 1'b0;
    end else begin
      issued <= issue;
      top_valid <= issued;
      bottom_valid <= top_valid;
      flow_valid <= bottom_valid;
    end
  end

  // sample parities
  logic column_odd;
  logic row_odd;

  always_ff @(posedge clk) begin
    if (issue) begin
      column_odd <= sample_column_odd;
      row_odd <= sample_row_odd;
    end
  end

  // weights 1 and 3 along a row, the 3 on the right tap for an odd sample column
  function automatic logic signed [17:0] row_sum(input logic signed [15:0] left, input logic signed [15:0] right,
                                                 input logic right_heavy);
    return 18'(left) + 18'(right) + (18'(right_heavy ? right : left) <<< 1);
  endfunction

  // top + 3 bottom, or 3 top + bottom for an odd sample row, written as one sum of shifted terms
  function automatic logic signed [19:0] column_sum(input logic signed [17:0] top, input logic signed [15:0] left,
                                                    input logic signed [15:0] right, input logic right_heavy,
                                                    input logic top_heavy);
    logic signed [15:0] heavy;
    heavy = right_heavy ? right : left;
    return 20'(top) + 20'(left) + 20'(right) + (20'(heavy) <<< 1)
         + (top_heavy ? 20'(top) <<< 1 : 20'sd0)
         + (top_heavy ? 20'sd0 : 20'(left) <<< 1)
         + (top_heavy ? 20'sd0 : 20'(right) <<< 1)
         + (top_heavy ? 20'sd0 : 20'(heavy) <<< 2)
         + 20'sd4;
  endfunction

  // top row
  logic               top_clk;
  logic signed [17:0] top_sum_x;
  logic signed [17:0] top_sum_y;
  logic               sum_column_odd;
  logic               x_row_odd;
  logic               y_row_odd;

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_valid),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_sum_x <= row_sum(top_left[15:0], top_right[15:0], column_odd);
    top_sum_y <= row_sum(top_left[31:16], top_right[31:16], column_odd);
    sum_column_odd <= column_odd;
  end

  // The row parity gates about 70 bits of each vertical sum, so each component has a copy of its
  // own. The keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge top_clk)
    x_row_odd <= row_odd;

  (* keep *)
  always_ff @(posedge top_clk)
    y_row_odd <= row_odd;

  // bottom row and vertical sum
  logic signed [19:0] sum_x;
  logic signed [19:0] sum_y;

  assign sum_x = column_sum(top_sum_x, bottom_left[15:0], bottom_right[15:0], sum_column_odd, x_row_odd);
  assign sum_y = column_sum(top_sum_y, bottom_left[31:16], bottom_right[31:16], sum_column_odd, y_row_odd);

  logic flow_clk;

  clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (bottom_valid),
    .test_enable (scan_en),
    .gated_clk   (flow_clk)
  );

  // the coarsest level has no flow
  always_ff @(posedge flow_clk) begin
    flow_x <= cfg_coarsest ? 17'd0 : 17'(sum_x >>> 3);
    flow_y <= cfg_coarsest ? 17'd0 : 17'(sum_y >>> 3);
  end

endmodule
