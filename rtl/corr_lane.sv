module corr_lane #(
  parameter int LANE_MULTS = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] warped,
  input  logic [LANE_MULTS*8-1:0] first_map,
  output logic        cost_valid,
  output logic [19:0] cost
);

  logic [LANE_MULTS*8-1:0] warped_slice;

  // channel slice of the warped word, the first map arrives sliced
  if (LANE_MULTS == 8) begin : g_whole
    assign warped_slice = warped;
  end else begin : g_split
    logic upper;

    // Every cost takes an even number of steps, so the select simply toggles and
    // each cost starts on the lower slice. Held in a flop of its own, it is one
    // gate from the multipliers.
    always_ff @(posedge clk) begin
      if (!reset_n)
        upper <= 1'b0;
      else if (in_valid)
        upper <= ~upper;
    end

    assign warped_slice = upper ? warped[63:32] : warped[31:0];
  end

  // multipliers
  logic                  product_clk;
  logic                  product_valid;
  logic                  product_first;
  logic                  product_last;
  logic [LANE_MULTS-1:0][15:0] product;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= in_valid;
  end

  always_ff @(posedge product_clk) begin
    product_first <= in_first;
    product_last <= in_last;
    for (int i = 0; i < LANE_MULTS; i++)
      product[i] <= $signed(warped_slice[8*i +: 8]) * $signed(first_map[8*i +: 8]);
  end

  // adder tree and accumulator
  logic signed [19:0] sum;
  logic signed [15:0] term [LANE_MULTS];
  logic [19:0]        base;
  logic               sum_clk;

  always_comb begin
    sum = '0;
    for (int i = 0; i < LANE_MULTS; i++) begin
      term[i] = product[i];
      sum = sum + 20'(term[i]);
    end
  end

  assign base = product_first ? 20'd0 : cost;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      cost_valid <= 1'b0;
    else
      cost_valid <= product_valid & product_last;
  end

  always_ff @(posedge sum_clk)
    cost <= base + 20'(sum);

endmodule
