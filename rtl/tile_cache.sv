module tile_cache (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         level_start,

  // fill beats
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // warp reads, banks numbered {row parity, column parity}
  input  logic         read_valid,
  input  logic [3:0]   read_banks,
  input  logic [8:0]   even_row_offset,
  input  logic [8:0]   odd_row_offset,
  input  logic [5:0]   even_column_half,
  input  logic [5:0]   odd_column_half,
  input  logic         left_odd,
  input  logic         right_odd,
  input  logic         top_odd,
  input  logic         bottom_odd,

  // taps in sample order, one channel half at a time
  input  logic         tap_half,
  output logic [63:0]  top_left,
  output logic [63:0]  top_right,
  output logic [63:0]  bottom_left,
  output logic [63:0]  bottom_right
);

  // fill position, global fill row modulo 18 and cache column
  logic [6:0] fill_column;
  logic [4:0] fill_ring;
  logic [8:0] fill_address;
  logic [1:0] fill_bank;

  assign fill_bank = {fill_ring[0], fill_column[0]};

  always_ff @(posedge clk) begin
    if (level_start) begin
      fill_column <= '0;
      fill_ring <= '0;
      fill_address <= '0;
    end else if (fill_valid && fill_ready) begin
      if (fill_column == 7'd111) begin
        fill_column <= '0;
        fill_ring <= fill_ring == 5'd17 ? 5'd0 : fill_ring + 5'd1;
        if (fill_ring == 5'd17) begin
          fill_address <= '0;
        end else if (fill_ring[0]) begin
          fill_address <= fill_address + 9'd1;
        end else begin
          fill_address <= fill_address - 9'd55;
        end
      end else begin
        fill_column <= fill_column + 7'd1;
        fill_address <= fill_address + {8'd0, fill_column[0]};
      end
    end
  end

  // word address of each bank's read, row slot * 56 + column half
  logic [8:0] read_address [4];
  logic [3:0] read_request;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_address[bank] = (bank[1] ? odd_row_offset : even_row_offset) + {3'd0, bank[0] ? odd_column_half : even_column_half};
    end
  end

  assign read_request = {4{read_valid}} & read_banks;

  // a read takes the macro, and the fill write waits unless it goes to the other macro of the bank
  assign fill_ready = !(read_request[fill_bank] && read_address[fill_bank][8] == fill_address[8]);

  logic [127:0] macro_data [8];

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic read_here;
    logic write_here;

    assign read_here = read_request[macro / 2] && read_address[macro / 2][8] == macro[0];
    assign write_here = fill_valid && fill_bank == 2'(macro / 2) && fill_address[8] == macro[0];

    tile_ram u_ram (
      .clk        (clk),
      .enable     (read_here || write_here),
      .write      (write_here && !read_here),
      .address    (read_here ? read_address[macro / 2][7:0] : fill_address[7:0]),
      .write_data (fill_data),
      .read_data  (macro_data[macro])
    );
  end

  // macro select of each bank's read
  logic [3:0] read_taken;
  logic [3:0] read_upper;
  logic       taps_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_taken <= '0;
      taps_load <= 1'b0;
    end else begin
      read_taken <= read_request;
      taps_load <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_upper[bank] <= read_address[bank][8];
    end
  end

  // read register in tap order, the bank mux placed ahead of it. A sample outside the frame reads
  // nothing and loads zero taps, which interpolate to the zero word it must write.
  logic [127:0] bank_data [4];
  logic         tap_clk;
  logic [127:0] tap_word [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank] = {128{read_taken[bank]}} & (read_upper[bank] ? macro_data[2 * bank + 1] : macro_data[2 * bank]);
    end
  end

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (taps_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_word[0] <= bank_data[{top_odd, left_odd}];
    tap_word[1] <= bank_data[{top_odd, right_odd}];
    tap_word[2] <= bank_data[{bottom_odd, left_odd}];
    tap_word[3] <= bank_data[{bottom_odd, right_odd}];
  end

  assign top_left = tap_half ? tap_word[0][127:64] : tap_word[0][63:0];
  assign top_right = tap_half ? tap_word[1][127:64] : tap_word[1][63:0];
  assign bottom_left = tap_half ? tap_word[2][127:64] : tap_word[2][63:0];
  assign bottom_right = tap_half ? tap_word[3][127:64] : tap_word[3][63:0];

endmodule
