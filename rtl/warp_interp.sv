module warp_interp (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // clamped sample
  input  logic        read_valid,
  input  logic [3:0]  weight_x,
  input  logic [3:0]  weight_y,
  input  logic [5:0]  read_column,
  input  logic [2:0]  read_bank,

  // taps, channels 0 to 7 and then 8 to 15
  output logic        tap_half,
  input  logic [63:0] top_left,
  input  logic [63:0] top_right,
  input  logic [63:0] bottom_left,
  input  logic [63:0] bottom_right,

  // line-buffer write
  output logic        lb_write,
  output logic [2:0]  lb_bank,
  output logic [6:0]  lb_address,
  output logic [63:0] lb_data
);

  logic data_valid;
  logic first_half;
  logic horizontal_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      first_half <= 1'b0;
      tap_half <= 1'b0;
      horizontal_valid <= 1'b0;
      lb_write <= 1'b0;
    end else begin
      data_valid <= read_valid;
      first_half <= data_valid;
      tap_half <= first_half;
      horizontal_valid <= first_half || tap_half;
      lb_write <= horizontal_valid;
    end
  end

  // sample fields for both halves
  logic [4:0] left_weight;
  logic [3:0] right_weight;
  logic [3:0] sample_weight_y;
  logic [5:0] sample_column;
  logic [2:0] sample_bank;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      left_weight <= 5'd16 - {1'b0, weight_x};
      right_weight <= weight_x;
      sample_weight_y <= weight_y;
      sample_column <= read_column;
      sample_bank <= read_bank;
    end
  end

  // horizontal
  logic signed [11:0] top [8];
  logic signed [11:0] bottom [8];

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      top[channel] = 12'($signed(top_left[8 * channel +: 8]) * $signed({1'b0, left_weight})
                       + $signed(top_right[8 * channel +: 8]) * $signed({1'b0, right_weight}));
      bottom[channel] = 12'($signed(bottom_left[8 * channel +: 8]) * $signed({1'b0, left_weight})
                          + $signed(bottom_right[8 * channel +: 8]) * $signed({1'b0, right_weight}));
    end
  end

  logic               horizontal_clk;
  logic signed [11:0] top_register [8];
  logic signed [11:0] bottom_register [8];
  logic               horizontal_half;
  logic [4:0]         top_weight;
  logic [3:0]         bottom_weight;
  logic [5:0]         horizontal_column;
  logic [2:0]         horizontal_bank;

  clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (first_half || tap_half),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    for (int channel = 0; channel < 8; channel++) begin
      top_register[channel] <= top[channel];
      bottom_register[channel] <= bottom[channel];
    end
    horizontal_half <= tap_half;
    top_weight <= 5'd16 - {1'b0, sample_weight_y};
    bottom_weight <= sample_weight_y;
    horizontal_column <= sample_column;
    horizontal_bank <= sample_bank;
  end

  // vertical and rounding
  logic [63:0] warped;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      logic signed [15:0] value;
      value = 16'(top_register[channel] * $signed({1'b0, top_weight})
                + bottom_register[channel] * $signed({1'b0, bottom_weight}) + 16'sd128);
      warped[8 * channel +: 8] = 8'(value >>> 8);
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (horizontal_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lb_bank <= horizontal_bank;
    lb_address <= {horizontal_column, horizontal_half};
    lb_data <= warped;
  end

endmodule
