module flow_rows (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        level_start,
  input  logic        cfg_coarsest,

  // coarse-flow beats
  input  logic        beat_valid,
  input  logic [31:0] beat_data,

  // sample reads
  input  logic        issue_next,
  input  logic        issue,
  input  logic        sample_in_frame,
  input  logic        sample_first_strip,
  input  logic [4:0]  sample_pair,
  input  logic [5:0]  sample_flow_limit,
  input  logic [1:0]  sample_top_slot,
  input  logic [1:0]  sample_bottom_slot,

  // coarse taps, top row from two cycles after issue and bottom row from three cycles after
  output logic [31:0] top_left,
  output logic [31:0] top_right,
  output logic [31:0] bottom_left,
  output logic [31:0] bottom_right
);

  // ring writes, two vectors a word
  logic [5:0]  write_column;
  logic [5:0]  write_address;
  logic [63:0] write_mask;

  assign write_mask = write_column[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (level_start) begin
      write_column <= '0;
      write_address <= '0;
    end else if (beat_valid) begin
      if (write_column == 6'd32) begin
        write_column <= '0;
        write_address <= write_address == 6'd50 ? 6'd0 : write_address + 6'd1;
      end else begin
        write_column <= write_column + 6'd1;
        write_address <= write_address + {5'd0, write_column[0]};
      end
    end
  end

  // coarse columns of the two x taps, clamped into the frame
  logic [5:0] left_low;
  logic [5:0] left;
  logic [5:0] right;
  logic [4:0] word;
  logic       split;
  logic [5:0] top_address;
  logic [5:0] bottom_address;
  logic       uses_flow;

  assign left_low = sample_first_strip ? 6'd2 : 6'd0;

  always_comb begin
    left = {1'b0, sample_pair};
    right = left + 6'd1;
    if (left < left_low) begin
      left = left_low;
    end else if (left > sample_flow_limit) begin
      left = sample_flow_limit;
    end
    if (right < left_low) begin
      right = left_low;
    end else if (right > sample_flow_limit) begin
      right = sample_flow_limit;
    end
  end

  assign word = right[5:1];
  assign split = left[5:1] != word;
  assign top_address = (sample_top_slot == 2'd0 ? 6'd0 : sample_top_slot == 2'd1 ? 6'd17 : 6'd34) + {1'b0, word};
  assign bottom_address = (sample_bottom_slot == 2'd0 ? 6'd0 : sample_bottom_slot == 2'd1 ? 6'd17 : 6'd34) + {1'b0, word};
  assign uses_flow = sample_in_frame && !cfg_coarsest;

  // top row in the issue cycle, bottom row in the next
  logic       read;
  logic [5:0] read_address;
  logic       top_load;
  logic       bottom_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read <= 1'b0;
      top_load <= 1'b0;
      bottom_load <= 1'b0;
    end else begin
      read <= (issue_next || issue) && uses_flow;
      top_load <= issue && uses_flow;
      bottom_load <= top_load;
    end
  end

  // loaded on every cycle, as only a read uses it, which keeps the issue decision off this path
  always_ff @(posedge clk) begin
    read_address <= issue ? bottom_address : top_address;
  end

  logic [63:0] read_data;

  flow_ram u_ram (
    .clk           (clk),
    .write         (beat_valid),
    .write_address (write_address),
    .write_data    ({beat_data, beat_data}),
    .write_mask    (write_mask),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // taps are picked ahead of the read register. The left tap of a split pair is the upper vector of
  // the word read before, which is kept for that.
  logic [4:0] last_word;
  logic       split_taps;
  logic       new_word;
  logic       left_upper;
  logic       right_upper;

  always_ff @(posedge clk) begin
    if (issue && uses_flow) begin
      last_word <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      split_taps <= split;
      new_word <= word != last_word;
      left_upper <= left[0];
      right_upper <= right[0];
    end
  end

  logic        top_clk;
  logic        bottom_clk;
  logic [31:0] top_upper;
  logic [31:0] top_previous;
  logic [31:0] bottom_upper;
  logic [31:0] bottom_previous;

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_load),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  clock_gate u_bottom_gate (
    .clk         (clk),
    .enable      (bottom_load),
    .test_enable (scan_en),
    .gated_clk   (bottom_clk)
  );

  always_ff @(posedge top_clk) begin
    top_left <= split_taps ? (new_word ? top_upper : top_previous) : left_upper ? read_data[63:32] : read_data[31:0];
    top_right <= right_upper ? read_data[63:32] : read_data[31:0];
    top_upper <= read_data[63:32];
    if (new_word) begin
      top_previous <= top_upper;
    end
  end

  always_ff @(posedge bottom_clk) begin
    bottom_left <= split_taps ? (new_word ? bottom_upper : bottom_previous) : left_upper ? read_data[63:32] : read_data[31:0];
    bottom_right <= right_upper ? read_data[63:32] : read_data[31:0];
    bottom_upper <= read_data[63:32];
    if (new_word) begin
      bottom_previous <= bottom_upper;
    end
  end

endmodule
