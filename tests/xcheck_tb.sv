`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic         clk;
  logic         rst_n;
  logic         axil_clk;
  logic         axil_rst_n;
  logic         fm_valid;
  logic         fm_ready;
  logic [127:0] fm_data;
  logic         sm_valid;
  logic         sm_ready;
  logic [127:0] sm_data;
  logic         cf_valid;
  logic         cf_ready;
  logic [31:0]  cf_data;
  logic         cost_valid;
  logic [63:0]  cost_data;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // $isunknown is given a plain vector, because Icarus mis-evaluates it on a
  // concatenation of single bits
  logic [9:0]   control;

  int           failures;
  int           levels_done;
  bit           level_check;
  int           edge_count;

  kafue_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .fm_valid       (fm_valid),
    .fm_ready       (fm_ready),
    .fm_data        (fm_data),
    .sm_valid       (sm_valid),
    .sm_ready       (sm_ready),
    .sm_data        (sm_data),
    .cf_valid       (cf_valid),
    .cf_ready       (cf_ready),
    .cf_data        (cf_data),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign control = {fm_ready, sm_ready, cf_ready, cost_valid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};

  // axil_clk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #0.471;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #0.472;
      clk = 1'b0;
    end
  end

  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fm_valid = 1'b0;
    sm_valid = 1'b0;
    cf_valid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    fm_data = 'x;
    sm_data = 'x;
    cf_data = 'x;
    s_axil_awaddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_araddr = 'x;
    failures = 0;

    // both resets, then the streams offered with unknown data
    repeat (RESET_CYCLES) @(posedge axil_clk);
    #0.1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    fm_valid = 1'b1;
    sm_valid = 1'b1;
    cf_valid = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (failures == 0) begin
          $display("xcheck: cycle %0d after reset: fm_ready=%b sm_ready=%b cf_ready=%b cost_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b",
                   cycle, fm_ready, sm_ready, cf_ready, cost_valid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq);
        end
        failures++;
      end
    end

    if (failures == 0)
      $display("xcheck: known for %0d cycles after reset with no level started", CHECK_CYCLES);

    // levels with all three streams offered with known data before the start, checked at every edge
    levels_phase();

    if (failures == 0) begin
      $display("xcheck: PASS, control outputs known for %0d cycles after reset and through %0d levels, a core reset and a register reset",
               CHECK_CYCLES, levels_done);
      $finish;
    end
    else begin
      $fatal(1, "xcheck: FAIL, control outputs unknown in %0d checked cycles", failures);
    end
  end

  // ------------------------------------------------------------------------------------------------
  // Level phase. The streams are offered with known data before the start, as the interface allows
  // (valid may be raised before ready). FRAME is 8 x 8, and each level runs to DONE, seen on irq.

  localparam int LEVEL_LIMIT = 20000;

  always @(posedge clk)
    edge_count++;

  // every edge of the level phase, not only the edges of a level
  always @(negedge clk) begin
    if (level_check && $isunknown(control)) begin
      if (failures < 5)
        $display("xcheck: clk edge %0d of the level phase: fm_ready=%b sm_ready=%b cf_ready=%b cost_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b",
                 edge_count, fm_ready, sm_ready, cf_ready, cost_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                 s_axil_arready, s_axil_rvalid, irq);
      failures++;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge axil_clk);
      waited++;
      if (s_axil_awready === 1'b1)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid <= 1'b0;
      if (waited > 100) begin
        $fatal(1, "xcheck: FAIL, the write to %h was not taken", address);
      end
      @(negedge clk);
    end
    s_axil_awaddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge axil_clk);
      waited++;
      if (waited > 100)
        $fatal(1, "xcheck: FAIL, no write response for %h", address);
    end
    @(negedge clk);
  endtask

  task automatic run_level(input string name);
    int waited;
    axil_write(12'h000, 32'h1);
    waited = 0;
    while (irq !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > LEVEL_LIMIT)
        $fatal(1, "xcheck: FAIL, %s did not set DONE within %0d cycles (irq=%b)", name, LEVEL_LIMIT, irq);
    end
    // clear DONE, which drops irq
    axil_write(12'h010, 32'h5);
    levels_done++;
    $display("xcheck: %s done at clk edge %0d", name, edge_count);
  endtask

  task automatic offer_streams();
    fm_data = {8{16'h1357}};
    sm_data = {8{16'h2468}};
    cf_data = 32'h0003_fffd;
    fm_valid = 1'b1;
    sm_valid = 1'b1;
    cf_valid = 1'b1;
  endtask

  task automatic configure();
    axil_write(12'h014, 32'h1);
    axil_write(12'h004, {4'd0, 12'd8, 4'd0, 12'd8});
    axil_write(12'h008, 32'h0000_0301);
  endtask

  task automatic levels_phase();
    levels_done = 0;
    @(negedge clk);
    level_check = 1'b1;
    offer_streams();
    configure();
    run_level("level 1");
    run_level("level 2");

    // a core reset in the middle of a level, then a level after it
    axil_write(12'h000, 32'h1);
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    run_level("level after the core reset");

    // a register reset, which clears the settings, then a level configured again
    axil_rst_n = 1'b0;
    repeat (8) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    configure();
    run_level("level after the register reset");
    repeat (200) @(negedge clk);
    level_check = 1'b0;
  endtask

endmodule
