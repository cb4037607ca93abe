module quantizer #(
  parameter int LANE_MULTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [7:0]       scale,
  input  logic [4:0]       shift,
  input  logic             in_valid,
  input  logic [6:0][19:0] in_cost,
  input  logic             beat_start,
  input  logic             beat_strip_end,
  input  logic             beat_level_end,
  output logic             cost_valid,
  output logic [63:0]      cost_data
);

  // costs 0 to 5 of a pixel wait in slots until their beat, cost 6 goes straight out
  localparam int SLOTS = (LANE_MULTS == 8) ? 3 : 5;

  // scale, one partial product per nibble of SCALE
  logic                    part_valid;
  logic                    part_clk;
  logic [6:0][23:0]        part_low;
  logic [6:0][23:0]        part_high;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      part_valid <= 1'b0;
    else
      part_valid <= in_valid;
  end

  always_ff @(posedge part_clk)
    for (int k = 0; k < 7; k++) begin
      part_low[k] <= $signed(in_cost[k]) * $signed({1'b0, scale[3:0]});
      part_high[k] <= $signed(in_cost[k]) * $signed({1'b0, scale[7:4]});
    end

  // sum and shift, keeping one fraction bit for the rounding
  logic                    shifted_valid;
  logic                    shifted_clk;
  logic [6:0][27:0]        shifted;
  logic signed [27:0]      scaled [7];

  always_comb
    for (int k = 0; k < 7; k++)
      scaled[k] = 28'($signed(part_low[k])) + {24'($signed(part_high[k])), 4'd0};

  clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      shifted_valid <= 1'b0;
    else
      shifted_valid <= part_valid;
  end

  always_ff @(posedge shifted_clk)
    for (int k = 0; k < 7; k++)
      shifted[k] <= $signed({scaled[k][26:0], 1'b0}) >>> shift;

  // round and saturate
  logic [27:0]      rounded [7];
  logic [6:0][7:0]  quantized;

  always_comb
    for (int k = 0; k < 7; k++) begin
      rounded[k] = shifted[k] + {27'd0, shift != 5'd0};
      if (rounded[k][27:8] == {20{rounded[k][27]}})
        quantized[k] = rounded[k][8:1];
      else
        quantized[k] = rounded[k][27] ? 8'h80 : 8'h7f;
    end

  // slots
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [SLOT_BITS-1:0] SLOT_LAST = SLOT_BITS'(SLOTS - 1);

  logic [2:0]              cost_index;
  logic [SLOT_BITS-1:0]    write_slot;
  logic [SLOTS-1:0][55:0]  slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cost_index <= '0;
      write_slot <= '0;
    end else if (shifted_valid) begin
      cost_index <= (cost_index == 3'd6) ? 3'd0 : cost_index + 3'd1;
      write_slot <= (cost_index == 3'd6 || write_slot == SLOT_LAST) ? '0 : write_slot + 1'b1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [55:0] held;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (shifted_valid && cost_index != 3'd6 && write_slot == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      held <= quantized;

    assign slot[s] = held;
  end

  // beat packer
  logic                 beat_busy;
  logic [2:0]           beat;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n)
      cost_valid <= 1'b0;
    else
      cost_valid <= beat_start | beat_busy;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_busy <= 1'b0;
    else if (beat_start)
      beat_busy <= 1'b1;
    else if (beat == 3'd6)
      beat_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      beat <= 3'd1;
      read_slot <= SLOT_BITS'(1);
    end else if (beat_busy) begin
      beat <= beat + 3'd1;
      read_slot <= (read_slot == SLOT_LAST) ? '0 : read_slot + 1'b1;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_start | beat_busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (beat_start) begin
      cost_data[63:56] <= {3'd0, beat_level_end, beat_strip_end, 3'd0};
      cost_data[55:0] <= slot[0];
    end else begin
      cost_data[58:56] <= beat;
      cost_data[55:0] <= (beat == 3'd6) ? quantized : slot[read_slot];
    end
  end

endmodule
