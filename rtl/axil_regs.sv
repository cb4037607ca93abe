module axil_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        scan_en,

  // write channels
  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,

  // read channels
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        irq,

  // level configuration and control
  output logic        ctrl_coarsest,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic [7:0]  quant_scale,
  output logic [4:0]  quant_shift,
  output logic        start_pulse,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_in_reset
);

  // word addresses
  localparam logic [9:0] CTRL       = 10'd0;
  localparam logic [9:0] FRAME      = 10'd1;
  localparam logic [9:0] QUANT      = 10'd2;
  localparam logic [9:0] STATUS     = 10'd3;
  localparam logic [9:0] IRQ_STATUS = 10'd4;
  localparam logic [9:0] IRQ_ENABLE = 10'd5;

  logic        axil_reset_n;
  logic        address_held;
  logic [9:0]  held_address;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_taken;
  logic        data_taken;
  logic        address_next;
  logic        data_next;
  logic        write;
  logic        response_next;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read;
  logic        read_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        busy;
  logic        status_busy;
  logic        done_status;
  logic        error_status;
  logic        done_enable;
  logic        error_enable;
  logic        ctrl_write;
  logic        frame_write;
  logic        quant_write;
  logic        irq_status_write;
  logic        irq_enable_write;
  logic        start_request;
  logic        width_ok;
  logic        height_ok;
  logic        start_ok;
  logic        start;
  logic        refused;
  logic        config_clk;

  always_ff @(posedge axil_clk) begin
    axil_reset_n <= axil_rst_n;
  end

  // write address and data
  assign address_taken = awvalid && awready;
  assign data_taken = wvalid && wready;
  assign write = (address_held || address_taken) && (data_held || data_taken);
  assign address_next = (address_held || address_taken) && !write;
  assign data_next = (data_held || data_taken) && !write;
  assign response_next = write || (bvalid && !bready);

  assign write_word = address_held ? held_address : awaddr[11:2];
  assign write_data = data_held ? held_data : wdata;
  assign write_strobe = data_held ? held_strobe : wstrb;

  always_ff @(posedge axil_clk) begin
    if (address_taken) begin
      held_address <= awaddr[11:2];
    end
    if (data_taken) begin
      held_data <= wdata;
      held_strobe <= wstrb;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end
    else begin
      address_held <= address_next;
      data_held <= data_next;
    end
  end

  // handshake outputs, also cleared by the pin
  assign read = arvalid && arready;
  assign read_next = read || (rvalid && !rready);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n || !axil_reset_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end
    else begin
      awready <= !response_next && !address_next;
      wready <= !response_next && !data_next;
      bvalid <= response_next;
      arready <= !read_next;
      rvalid <= read_next;
    end
  end

  assign bresp = 2'b00;
  assign rresp = 2'b00;

  // register selects
  assign ctrl_write = write && write_word == CTRL;
  assign frame_write = write && write_word == FRAME;
  assign quant_write = write && write_word == QUANT;
  assign irq_status_write = write && write_word == IRQ_STATUS && write_strobe[0];
  assign irq_enable_write = write && write_word == IRQ_ENABLE && write_strobe[0];

  // start check
  assign start_request = ctrl_write && write_strobe[0] && write_data[0];
  assign width_ok = frame_width >= 12'd8 && frame_width <= 12'd2048;
  assign height_ok = frame_height >= 12'd8 && frame_height <= 12'd2048;
  // core_done counts as busy: on the edge that sets DONE after a register
  // reset, busy is cleared and core_busy has already fallen
  assign start_ok = !busy && !core_busy && !core_done && !core_in_reset && width_ok && height_ok;
  assign refused = start_request && !start_ok;

  // a write taken on the edge at which the pin first reads 0 must not start a
  // level, because that level would outlive the register reset
  assign start = start_request && start_ok && axil_rst_n;

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      start_pulse <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      start_pulse <= start;
      if (start) begin
        busy <= 1'b1;
      end
      else if (core_done || core_in_reset) begin
        busy <= 1'b0;
      end
    end
  end

  // interrupt status, a hardware set wins over a clear
  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      done_status <= 1'b0;
      error_status <= 1'b0;
    end
    else begin
      if (core_done) begin
        done_status <= 1'b1;
      end
      else if (irq_status_write && write_data[0]) begin
        done_status <= 1'b0;
      end
      if (refused) begin
        error_status <= 1'b1;
      end
      else if (irq_status_write && write_data[2]) begin
        error_status <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n || !axil_reset_n) begin
      irq <= 1'b0;
    end
    else begin
      irq <= (done_status && done_enable) || (error_status && error_enable);
    end
  end

  // configuration bank
  // the gate is also opened by the reset, which would not reach the bank otherwise
  clock_gate u_config_gate (
    .clk         (axil_clk),
    .enable      (write || !axil_reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axil_reset_n) begin
      ctrl_coarsest <= 1'b0;
      frame_width <= '0;
      frame_height <= '0;
      quant_scale <= '0;
      quant_shift <= '0;
      done_enable <= 1'b0;
      error_enable <= 1'b0;
    end
    else begin
      if (ctrl_write && write_strobe[0] && !refused) begin
        ctrl_coarsest <= write_data[1];
      end

      if (frame_write && write_strobe[0]) begin
        frame_width[7:0] <= write_data[7:0];
      end
      if (frame_write && write_strobe[1]) begin
        frame_width[11:8] <= write_data[11:8];
      end
      if (frame_write && write_strobe[2]) begin
        frame_height[7:0] <= write_data[23:16];
      end
      if (frame_write && write_strobe[3]) begin
        frame_height[11:8] <= write_data[27:24];
      end

      if (quant_write && write_strobe[0]) begin
        quant_scale <= write_data[7:0];
      end
      if (quant_write && write_strobe[1]) begin
        quant_shift <= write_data[12:8];
      end

      if (irq_enable_write) begin
        done_enable <= write_data[0];
        error_enable <= write_data[2];
      end
    end
  end

  // read data
  assign read_word = araddr[11:2];
  assign status_busy = (busy || core_busy || core_done) && !core_in_reset;

  always_comb begin
    case (read_word)
      CTRL: read_value = {30'd0, ctrl_coarsest, 1'b0};
      FRAME: read_value = {4'd0, frame_height, 4'd0, frame_width};
      QUANT: read_value = {19'd0, quant_shift, quant_scale};
      STATUS: read_value = {30'd0, core_in_reset, status_busy};
      IRQ_STATUS: read_value = {29'd0, error_status, 1'b0, done_status};
      IRQ_ENABLE: read_value = {29'd0, error_enable, 1'b0, done_enable};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (read) begin
      rdata <= read_value;
    end
  end

endmodule
