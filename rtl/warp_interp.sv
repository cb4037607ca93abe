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

  // taps, channels 0 to 7 from three cycles after the read and 8 to 15 in the next cycle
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
  logic tap_valid;
  logic first_half;
  logic second_half;
  logic horizontal_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      tap_valid <= 1'b0;
      first_half <= 1'b0;
      second_half <= 1'b0;
      horizontal_valid <= 1'b0;
      lb_write <= 1'b0;
    end else begin
      data_valid <= read_valid;
      tap_valid <= data_valid;
      first_half <= tap_valid;
      second_half <= first_half;
      horizontal_valid <= first_half || second_half;
      lb_write <= horizontal_valid;
    end
  end

  // both passes use the difference form 16 p0 + w (p1 - p0). When w[3] is set the far tap is the
  // base and the weight becomes w - 16, which gives the same sum. That signed weight is recoded
  // into two radix-4 digits, so each sum has three terms, and the high digit is negative exactly
  // when the far tap is the base.
  typedef struct packed {
    logic near_base;
    logic far_base;
    logic high_two;
    logic high_one;
    logic low_negative;
    logic low_two;
    logic low_one;
  } digits_t;

  function automatic digits_t recode(logic [3:0] weight);
    digits_t digits;
    digits.near_base = !weight[3];
    digits.far_base = weight[3];
    digits.high_two = weight[3] ? !weight[2] && !weight[1] : weight[2] && weight[1];
    digits.high_one = weight[2] ^ weight[1];
    digits.low_negative = weight[1];
    digits.low_two = weight[1] && !weight[0];
    digits.low_one = weight[0];
    return digits;
  endfunction

  // The sample fields change in the second cycle after the read, so they are held once while the
  // tile cache moves the taps into place.
  logic       held_clk;
  logic [3:0] held_weight_x;
  logic [3:0] held_weight_y;
  logic [5:0] held_column;
  logic [2:0] held_bank;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_weight_x <= weight_x;
    held_weight_y <= weight_y;
    held_column <= read_column;
    held_bank <= read_bank;
  end

  // sample fields for both halves
  logic       sample_clk;
  digits_t    sample_x;
  digits_t    sample_y;
  logic [5:0] sample_column;
  logic [2:0] sample_bank;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_x <= recode(held_weight_x);
    sample_y <= recode(held_weight_y);
    sample_column <= held_column;
    sample_bank <= held_bank;
  end

  // horizontal, with 8 added for the final rounding (8 * 16 = 128)
  function automatic logic [11:0] horizontal(logic signed [7:0] near_tap, logic signed [7:0] far_tap, digits_t digits);
    logic signed [8:0] step;
    logic signed [9:0] low;
    logic signed [9:0] high;
    logic [7:0]        base;

    step = 9'(far_tap) - 9'(near_tap);
    low = ({10{digits.low_one}} & 10'(step)) | ({10{digits.low_two}} & {step, 1'b0});
    high = ({10{digits.high_one}} & 10'(step)) | ({10{digits.high_two}} & {step, 1'b0});
    low = low ^ {10{digits.low_negative}};
    high = high ^ {10{digits.far_base}};
    base = ({8{digits.near_base}} & near_tap) | ({8{digits.far_base}} & far_tap);
    return {base, 1'b1, digits.far_base, 1'b0, digits.low_negative} + 12'(low) + {high, 2'b00};
  endfunction

  logic [11:0] top [8];
  logic [11:0] bottom [8];

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      top[channel] = horizontal(top_left[8 * channel +: 8], top_right[8 * channel +: 8], sample_x);
      bottom[channel] = horizontal(bottom_left[8 * channel +: 8], bottom_right[8 * channel +: 8], sample_x);
    end
  end

  logic        horizontal_clk;
  logic [7:0][11:0] top_register;
  logic [7:0][11:0] bottom_register;
  logic        horizontal_half;
  digits_t     horizontal_y;

  clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (first_half || second_half),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    for (int channel = 0; channel < 8; channel++) begin
      top_register[channel] <= top[channel];
      bottom_register[channel] <= bottom[channel];
    end
    horizontal_half <= second_half;
    horizontal_y <= sample_y;
  end

  // vertical, the result in bits 15 to 8
  function automatic logic [7:0] vertical(logic signed [11:0] near_tap, logic signed [11:0] far_tap, digits_t digits);
    logic signed [12:0] step;
    logic signed [13:0] low;
    logic signed [13:0] high;
    logic [11:0]        base;
    logic [15:0]        value;

    step = 13'(far_tap) - 13'(near_tap);
    low = ({14{digits.low_one}} & 14'(step)) | ({14{digits.low_two}} & {step, 1'b0});
    high = ({14{digits.high_one}} & 14'(step)) | ({14{digits.high_two}} & {step, 1'b0});
    low = low ^ {14{digits.low_negative}};
    high = high ^ {14{digits.far_base}};
    base = ({12{digits.near_base}} & near_tap) | ({12{digits.far_base}} & far_tap);
    value = {base, 1'b0, digits.far_base, 1'b0, digits.low_negative} + 16'(low) + {high, 2'b00};
    return 8'(value >> 8);
  endfunction

  logic [63:0] warped;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      warped[8 * channel +: 8] = vertical(top_register[channel], bottom_register[channel], horizontal_y);
    end
  end

  // bank and column are taken once, while the sample fields still hold this sample
  logic output_clk;
  logic address_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (horizontal_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (second_half),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  logic       lb_half;
  logic [5:0] lb_column;

  always_ff @(posedge output_clk) begin
    lb_half <= horizontal_half;
    lb_data <= warped;
  end

  always_ff @(posedge address_clk) begin
    lb_bank <= sample_bank;
    lb_column <= sample_column;
  end

  assign lb_address = {lb_column, lb_half};

endmodule
