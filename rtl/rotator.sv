module rotator (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [2:0]       base_bank,
  input  logic [6:0]       row_valid,
  input  logic             bank_valid,
  input  logic [7:0][63:0] bank_data,
  output logic [6:0][63:0] lane_data
);

  logic select_clk;
  logic data_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bank_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The bank select lies between the macro outputs and the lane registers, so
  // that each lane's multipliers start one gate from a register.
  for (genvar k = 0; k < 7; k++) begin : g_lane
    // one-hot bank select, all zero for a row outside the frame
    logic [7:0]  select;
    logic [63:0] rotated;

    always_ff @(posedge select_clk)
      select <= row_valid[k] ? 8'(1) << (base_bank + 3'(k)) : '0;

    always_comb begin
      rotated = '0;
      for (int b = 0; b < 8; b++)
        if (select[b])
          rotated = rotated | bank_data[b];
    end

    always_ff @(posedge data_clk)
      lane_data[k] <= rotated;
  end

endmodule
