module fm_delay #(
  parameter int LANE_MULTS = 4,
  localparam int SLICE_BITS = (LANE_MULTS == 8) ? 1 : 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         level_start,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         read_hold,
  input  logic         read_first,
  input  logic         read_second,
  output logic         pixel_waiting,
  input  logic         operand_load,
  input  logic [SLICE_BITS-1:0] operand_slice,
  output logic [6:0][LANE_MULTS*8-1:0] operand
);

  // ring of 128 pixels, two words each
  logic [7:0] write_pixel;
  logic       write_half;
  logic [7:0] head;
  logic       write_now;

  // the lanes own the port while they may read, so beat_ready never waits on a start
  assign write_now = beat_valid & ~read_hold;
  assign beat_ready = write_half & ~read_hold;
  assign pixel_waiting = write_pixel != head;

  always_ff @(posedge clk) begin
    if (!reset_n || level_start) begin
      write_pixel <= '0;
      write_half <= 1'b0;
      head <= '0;
    end else begin
      if (write_now) begin
        write_half <= ~write_half;
        if (write_half)
          write_pixel <= write_pixel + 8'd1;
      end
      if (read_second)
        head <= head + 8'd1;
    end
  end

  // macro port registers
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= read_first | read_second | write_now;
      ram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_first || read_second)
      ram_address <= {head[6:0], read_second};
    else
      ram_address <= {write_pixel[6:0], write_half};
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk)
    ram_write_data <= write_half ? beat_data[127:64] : beat_data[63:0];

  delay_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // operand, word 0 read one cycle ahead of the start and word 1 on it
  logic        second_read;
  logic        second_done;
  logic [63:0] operand_low;
  logic [63:0] operand_high;
  logic        low_clk;
  logic        high_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_read <= 1'b0;
      second_done <= 1'b0;
    end else begin
      second_read <= read_second;
      second_done <= second_read;
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (second_read),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (second_done),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk)
    operand_low <= ram_read_data;

  always_ff @(posedge high_clk)
    operand_high <= ram_read_data;

  // lane operands, a slice of the pixel for every step
  logic [127:0]            pixel;
  logic [LANE_MULTS*8-1:0] slice;
  logic                    operand_clk;

  assign pixel = {operand_high, operand_low};
  assign slice = pixel[LANE_MULTS * 8 * operand_slice +: LANE_MULTS * 8];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // One copy for each lane, so that every multiplier starts from a register
  // placed next to it. The keep stops synthesis from merging the copies.
  for (genvar k = 0; k < 7; k++) begin : g_copy
    logic [LANE_MULTS*8-1:0] copy;

    (* keep *)
    always_ff @(posedge operand_clk)
      copy <= slice;

    assign operand[k] = copy;
  end

endmodule
