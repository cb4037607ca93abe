module rotator (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [2:0]       base_bank,
  input  logic [6:0]       row_valid,
  input  logic [7:0][63:0] bank_data,
  output logic [6:0][63:0] lane_data
);

  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar k = 0; k < 7; k++) begin : g_lane
    // one-hot bank select, all zero for a row outside the frame
    logic [7:0] select;

    always_ff @(posedge select_clk)
      select <= row_valid[k] ? 8'(1) << (base_bank + 3'(k)) : '0;

    always_comb begin
      lane_data[k] = '0;
      for (int b = 0; b < 8; b++)
        if (select[b])
          lane_data[k] = lane_data[k] | bank_data[b];
    end
  end

endmodule
