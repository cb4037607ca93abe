module kafue_corr (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // first map
  input  logic         fm_valid,
  output logic         fm_ready,
  input  logic [127:0] fm_data,

  // second-map fill
  input  logic         sm_valid,
  output logic         sm_ready,
  input  logic [127:0] sm_data,

  // coarse flow
  input  logic         cf_valid,
  output logic         cf_ready,
  input  logic [31:0]  cf_data,

  // costs
  output logic         cost_valid,
  output logic [63:0]  cost_data,

  // register slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
