module line_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [2:0]       write_bank,
  input  logic [6:0]       write_address,
  input  logic [63:0]      write_data,
  input  logic             read,
  input  logic [6:0]       read_address,
  output logic             read_valid,
  output logic [7:0][63:0] read_data
);

  // write port registers
  logic [7:0]  bank_write;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      bank_write <= '0;
    else
      bank_write <= write ? 8'(1) << write_bank : '0;
  end

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Read port registers, one address for every bank. The data registers are
  // the rotator's, so that the bank select sits ahead of them.
  logic       read_q;
  logic [6:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_q <= read;
      read_valid <= read_q;
    end
  end

  always_ff @(posedge clk)
    if (read)
      read_address_q <= read_address;

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    line_ram u_ram (
      .clk           (clk),
      .write         (bank_write[b]),
      .write_address (write_address_q),
      .write_data    (write_data_q),
      .read          (read_q),
      .read_address  (read_address_q),
      .read_data     (read_data[b])
    );
  end

endmodule
