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

  // taps in sample order, channels 0 to 7 and then 8 to 15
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

  // Bank words, each with a macro select of its own. Unread banks load zero, so a sample outside
  // the frame gets zero taps, which interpolate to the zero word it must write.
  logic       bank_load;
  logic [3:0] lower_taken;
  logic [3:0] upper_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_load <= 1'b0;
    end else begin
      bank_load <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      lower_taken[bank] <= read_request[bank] && !read_address[bank][8];
      upper_taken[bank] <= read_request[bank] && read_address[bank][8];
    end
  end

  logic         bank_clk;
  logic [127:0] bank_word [4];

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] <= ({128{lower_taken[bank]}} & macro_data[2 * bank])
                       | ({128{upper_taken[bank]}} & macro_data[2 * bank + 1]);
    end
  end

  // bank to tap, the low channel half first and the high half in the next cycle
  logic low_load;
  logic high_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_load <= 1'b0;
      high_load <= 1'b0;
    end else begin
      low_load <= bank_load;
      high_load <= low_load;
    end
  end

  // One-hot bank selects for each tap and half, so that no select reaches more than 64 mux bits.
  // The row and column parities still hold this sample in the cycle after the read.
  logic       tap_row_odd [4];
  logic       tap_column_odd [4];
  logic [3:0] low_select [4];
  logic [3:0] high_select [4];

  assign tap_row_odd = '{top_odd, top_odd, bottom_odd, bottom_odd};
  assign tap_column_odd = '{left_odd, right_odd, left_odd, right_odd};

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      for (int bank = 0; bank < 4; bank++) begin
        low_select[tap][bank] <= bank_load && {tap_row_odd[tap], tap_column_odd[tap]} == 2'(bank);
      end
      high_select[tap] <= low_select[tap];
    end
  end

  logic [63:0] tap_next [4];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_next[tap] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        tap_next[tap] = tap_next[tap]
                      | ({64{low_select[tap][bank]}} & bank_word[bank][63:0])
                      | ({64{high_select[tap][bank]}} & bank_word[bank][127:64]);
      end
    end
  end

  logic        tap_clk;
  logic [63:0] tap_word [4];

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (low_load || high_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_word[tap] <= tap_next[tap];
    end
  end

  assign top_left = tap_word[0];
  assign top_right = tap_word[1];
  assign bottom_left = tap_word[2];
  assign bottom_right = tap_word[3];

endmodule
