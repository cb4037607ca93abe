module quantizer #(
  parameter int LANE_MULTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [7:0]       scale,
  input  logic [4:0]       shift,
  input  logic             in_valid,
  input  logic [6:0][19:0] in_cost,
  input  logic             beat_strip_end,
  input  logic             beat_level_end,
  output logic             cost_valid,
  output logic [63:0]      cost_data
);

  // the seven rows of a column share PATHS paths over ROUNDS cycles, the time
  // the lanes take for a column. Path k takes row PATHS * r + k in round r, and
  // the spare slot above row 6 is dropped.
  localparam int ROUNDS = 16 / LANE_MULTS;
  localparam int PATHS = (7 + ROUNDS - 1) / ROUNDS;
  localparam int WAITING = 7 - PATHS;

  // column timing
  logic [ROUNDS+1:1] column_pipe;
  logic              round_active;
  logic              part_active;

  always_ff @(posedge clk) begin
    if (!reset_n)
      column_pipe <= '0;
    else
      column_pipe <= {column_pipe[ROUNDS:1], in_valid};
  end

  assign round_active = in_valid | (|column_pipe[ROUNDS-1:1]);
  assign part_active = |column_pipe[ROUNDS:1];

  // the first round comes straight from the lanes, the other rows wait here
  logic                     queue_clk;
  logic [WAITING-1:0][19:0] queue;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (round_active),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (in_valid)
      queue <= in_cost[6:PATHS];
    else
      queue <= queue >> (20 * PATHS);
  end

  // paths
  logic                  part_clk;
  logic                  shifted_clk;
  logic [PATHS-1:0][7:0] quantized;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (round_active),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (part_active),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  for (genvar k = 0; k < PATHS; k++) begin : g_path
    logic [19:0] operand;

    if (k < WAITING) begin : g_queued
      assign operand = in_valid ? in_cost[k] : queue[k];
    end else begin : g_direct
      assign operand = in_cost[k];
    end

    // scale, one partial product per nibble of SCALE
    logic [22:0] part_low;
    logic [22:0] part_high;

    always_ff @(posedge part_clk) begin
      part_low <= $signed(operand) * $signed({1'b0, scale[3:0]});
      part_high <= $signed(operand) * $signed({1'b0, scale[7:4]});
    end

    // sum and shift, keeping one fraction bit for the rounding
    logic [26:0] scaled;
    logic [27:0] shifted;

    assign scaled = 27'($signed(part_low)) + {part_high, 4'd0};

    always_ff @(posedge shifted_clk)
      shifted <= $signed({scaled, 1'b0}) >>> shift;

    // round and saturate. The fraction bit is 0 when SHIFT is 0, so adding it
    // rounds only when there is a shift.
    logic [26:0] rounded;

    assign rounded = shifted[27:1] + {26'd0, shifted[0]};

    always_comb begin
      if (rounded[26:7] == {20{rounded[26]}})
        quantized[k] = rounded[7:0];
      else
        quantized[k] = rounded[26] ? 8'h80 : 8'h7f;
    end
  end

  // beat bytes, one register group per round
  for (genvar r = 0; r < ROUNDS; r++) begin : g_group
    localparam int FIRST = PATHS * r;
    localparam int COUNT = (7 - FIRST < PATHS) ? 7 - FIRST : PATHS;

    logic                  group_clk;
    logic [COUNT-1:0][7:0] held;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (column_pipe[r + 2]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk)
      held <= quantized[COUNT-1:0];

    assign cost_data[8 * FIRST +: 8 * COUNT] = held;
  end

  // beat index and framing, with the last group
  logic       beat_done;
  logic [2:0] column;
  logic [2:0] beat_index;
  logic       strip_end;
  logic       level_end;

  assign beat_done = column_pipe[ROUNDS + 1];

  always_ff @(posedge clk) begin
    if (!reset_n)
      column <= '0;
    else if (beat_done)
      column <= (column == 3'd6) ? 3'd0 : column + 3'd1;
  end

  // the flags are taken at the first beat, before the next start replaces them
  always_ff @(posedge clk) begin
    if (beat_done) begin
      beat_index <= column;
      if (column == 3'd0) begin
        strip_end <= beat_strip_end;
        level_end <= beat_level_end;
      end
    end
  end

  assign cost_data[63:56] = {3'd0, level_end, strip_end, beat_index};

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n)
      cost_valid <= 1'b0;
    else
      cost_valid <= beat_done;
  end

endmodule
