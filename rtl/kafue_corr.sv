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

  localparam int LANE_MULTS = 4;
  localparam int SLICE_BITS = (LANE_MULTS == 8) ? 1 : 2;

  // core reset, stretched to two cycles towards the register clock
  logic core_reset_n;
  logic core_reset_held;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
    core_reset_held <= core_reset_n;
  end

  assign core_in_reset = ~(core_reset_n & core_reset_held);

  // registers
  logic        ctrl_coarsest;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [7:0]  quant_scale;
  logic [4:0]  quant_shift;
  logic        start_pulse;
  logic        core_busy;
  logic        core_done;

  axil_regs u_regs (
    .axil_clk      (axil_clk),
    .axil_rst_n    (axil_rst_n),
    .scan_en       (scan_en),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .awaddr        (s_axil_awaddr),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .bresp         (s_axil_bresp),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .araddr        (s_axil_araddr),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp),
    .irq           (irq),
    .ctrl_coarsest (ctrl_coarsest),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .quant_scale   (quant_scale),
    .quant_shift   (quant_shift),
    .start_pulse   (start_pulse),
    .core_busy     (core_busy),
    .core_done     (core_done),
    .core_in_reset (core_in_reset)
  );

  // sequencing
  logic        level_start;
  logic        cfg_coarsest;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic [7:0]  cfg_scale;
  logic [4:0]  cfg_shift;
  logic        level_end_beat;
  logic [5:0]  issue_strip;
  logic [10:0] issue_row;
  logic [5:0]  issue_column;
  logic        issue_end;
  logic        inputs_done;
  logic [22:0] pace_count;
  logic [16:0] lane_row;
  logic [23:0] fm_accepted;
  logic [23:0] fm_limit;
  logic        fm_waiting;
  logic        fm_hold;
  logic        fm_read_first;
  logic        fm_read_second;
  logic        fm_load;
  logic [SLICE_BITS-1:0] fm_slice;
  logic        lb_read;
  logic [6:0]  lb_read_address;
  logic        rotate_load;
  logic [2:0]  rotate_base;
  logic [6:0]  rotate_rows;
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic        beat_strip_end;
  logic        beat_level_end;

  assign level_end_beat = cost_valid & cost_data[60] & (cost_data[58:56] == 3'd6);

  corr_sched #(
    .LANE_MULTS (LANE_MULTS)
  ) u_sched (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .start_pulse     (start_pulse),
    .ctrl_coarsest   (ctrl_coarsest),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .quant_scale     (quant_scale),
    .quant_shift     (quant_shift),
    .level_end_beat  (level_end_beat),
    .inputs_done     (inputs_done),
    .level_start     (level_start),
    .cfg_coarsest    (cfg_coarsest),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_scale       (cfg_scale),
    .cfg_shift       (cfg_shift),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .issue_strip     (issue_strip),
    .issue_row       (issue_row),
    .issue_column    (issue_column),
    .issue_end       (issue_end),
    .pace_count      (pace_count),
    .lane_row        (lane_row),
    .fm_accepted     (fm_accepted),
    .fm_limit        (fm_limit),
    .fm_waiting      (fm_waiting),
    .fm_hold         (fm_hold),
    .fm_read_first   (fm_read_first),
    .fm_read_second  (fm_read_second),
    .fm_load         (fm_load),
    .fm_slice        (fm_slice),
    .lb_read         (lb_read),
    .lb_read_address (lb_read_address),
    .rotate_load     (rotate_load),
    .rotate_base     (rotate_base),
    .rotate_rows     (rotate_rows),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .beat_strip_end  (beat_strip_end),
    .beat_level_end  (beat_level_end)
  );

  // first map
  logic         fm_beat_valid;
  logic         fm_beat_ready;
  logic [127:0] fm_beat_data;
  logic [6:0][LANE_MULTS*8-1:0] operand;

  stream_in #(
    .WIDTH (128)
  ) u_fm_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (core_reset_n),
    .level_start (level_start),
    .in_valid    (fm_valid),
    .in_ready    (fm_ready),
    .in_data     (fm_data),
    .limit       (fm_limit),
    .accepted    (fm_accepted),
    .out_valid   (fm_beat_valid),
    .out_ready   (fm_beat_ready),
    .out_data    (fm_beat_data)
  );

  fm_delay #(
    .LANE_MULTS (LANE_MULTS)
  ) u_fm_delay (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .level_start   (level_start),
    .beat_valid    (fm_beat_valid),
    .beat_ready    (fm_beat_ready),
    .beat_data     (fm_beat_data),
    .read_hold     (fm_hold),
    .read_first    (fm_read_first),
    .read_second   (fm_read_second),
    .pixel_waiting (fm_waiting),
    .operand_load  (fm_load),
    .operand_slice (fm_slice),
    .operand       (operand)
  );

  // warp
  logic        lb_write;
  logic [2:0]  lb_bank;
  logic [6:0]  lb_address;
  logic [63:0] lb_data;

  warp_path u_warp (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .sm_valid     (sm_valid),
    .sm_ready     (sm_ready),
    .sm_data      (sm_data),
    .cf_valid     (cf_valid),
    .cf_ready     (cf_ready),
    .cf_data      (cf_data),
    .level_start  (level_start),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_coarsest (cfg_coarsest),
    .pace_count   (pace_count),
    .lane_row     (lane_row),
    .lb_write     (lb_write),
    .lb_bank      (lb_bank),
    .lb_address   (lb_address),
    .lb_data      (lb_data),
    .issue_strip  (issue_strip),
    .issue_row    (issue_row),
    .issue_column (issue_column),
    .issue_end    (issue_end),
    .inputs_done  (inputs_done)
  );

  // line buffer and rotation
  logic             bank_valid;
  logic [7:0][63:0] bank_data;
  logic [6:0][63:0] lane_data;

  line_buffer u_line_buffer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write         (lb_write),
    .write_bank    (lb_bank),
    .write_address (lb_address),
    .write_data    (lb_data),
    .read          (lb_read),
    .read_address  (lb_read_address),
    .read_valid    (bank_valid),
    .read_data     (bank_data)
  );

  rotator u_rotator (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (rotate_load),
    .base_bank  (rotate_base),
    .row_valid  (rotate_rows),
    .bank_valid (bank_valid),
    .bank_data  (bank_data),
    .lane_data  (lane_data)
  );

  // lanes, one per window row
  logic [6:0]       cost_ready;
  logic [6:0][19:0] cost;

  for (genvar k = 0; k < 7; k++) begin : g_lane
    corr_lane #(
      .LANE_MULTS (LANE_MULTS)
    ) u_lane (
      .clk        (clk),
      .reset_n    (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (lane_valid),
      .in_first   (lane_first),
      .in_last    (lane_last),
      .warped     (lane_data[k]),
      .first_map  (operand[k]),
      .cost_valid (cost_ready[k]),
      .cost       (cost[k])
    );
  end

  // costs out
  quantizer #(
    .LANE_MULTS (LANE_MULTS)
  ) u_quantizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .scale          (cfg_scale),
    .shift          (cfg_shift),
    .in_valid       (&cost_ready),
    .in_cost        (cost),
    .beat_strip_end (beat_strip_end),
    .beat_level_end (beat_level_end),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
