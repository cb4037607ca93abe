module taps_miter (
  input logic         clk,
  input logic         reset_n,
  input logic         level_start,
  input logic         fill_valid,
  input logic [127:0] fill_data,
  input logic         read_valid,
  input logic [3:0]   read_banks,
  input logic [8:0]   even_row_offset,
  input logic [8:0]   odd_row_offset,
  input logic [5:0]   even_column_half,
  input logic [5:0]   odd_column_half,
  input logic         left_odd,
  input logic         right_odd,
  input logic         top_odd,
  input logic         bottom_odd,
  input logic [3:0]   weight_x,
  input logic [3:0]   weight_y,
  input logic [5:0]   read_column,
  input logic [2:0]   read_bank
);

  // the tile cache and the interpolator behind it, once as designed and once mutated
  logic        gold_fill_ready;
  logic [63:0] gold_taps [4];
  logic        gold_write;
  logic [2:0]  gold_bank;
  logic [6:0]  gold_address;
  logic [63:0] gold_data;
  logic        gate_fill_ready;
  logic [63:0] gate_taps [4];
  logic        gate_write;
  logic [2:0]  gate_bank;
  logic [6:0]  gate_address;
  logic [63:0] gate_data;

  tile_cache gold_cache (
    .clk, .reset_n, .scan_en(1'b0), .level_start, .fill_valid, .fill_ready(gold_fill_ready), .fill_data,
    .read_valid, .read_banks, .even_row_offset, .odd_row_offset, .even_column_half, .odd_column_half,
    .left_odd, .right_odd, .top_odd, .bottom_odd,
    .top_left(gold_taps[0]), .top_right(gold_taps[1]), .bottom_left(gold_taps[2]), .bottom_right(gold_taps[3])
  );

  warp_interp gold_interp (
    .clk, .reset_n, .scan_en(1'b0), .read_valid, .weight_x, .weight_y, .read_column, .read_bank,
    .top_left(gold_taps[0]), .top_right(gold_taps[1]), .bottom_left(gold_taps[2]), .bottom_right(gold_taps[3]),
    .lb_write(gold_write), .lb_bank(gold_bank), .lb_address(gold_address), .lb_data(gold_data)
  );

  tile_cache_mutant gate_cache (
    .clk, .reset_n, .scan_en(1'b0), .level_start, .fill_valid, .fill_ready(gate_fill_ready), .fill_data,
    .read_valid, .read_banks, .even_row_offset, .odd_row_offset, .even_column_half, .odd_column_half,
    .left_odd, .right_odd, .top_odd, .bottom_odd,
    .top_left(gate_taps[0]), .top_right(gate_taps[1]), .bottom_left(gate_taps[2]), .bottom_right(gate_taps[3])
  );

  warp_interp gate_interp (
    .clk, .reset_n, .scan_en(1'b0), .read_valid, .weight_x, .weight_y, .read_column, .read_bank,
    .top_left(gate_taps[0]), .top_right(gate_taps[1]), .bottom_left(gate_taps[2]), .bottom_right(gate_taps[3]),
    .lb_write(gate_write), .lb_bank(gate_bank), .lb_address(gate_address), .lb_data(gate_data)
  );

  // warp_addr never reads on two cycles in a row (spacing.sv)
  logic read_before;

  always_ff @(posedge clk)
    read_before <= read_valid;

`ifndef FREE_READS
  always_comb
    assume (!(read_valid && read_before));
`endif

  // outputs, and the state that both copies share, so that the proof closes by induction
  always_comb begin
    assert (gold_fill_ready == gate_fill_ready && gold_write == gate_write && gold_bank == gate_bank
            && gold_address == gate_address && gold_data == gate_data);

    assert (gold_cache.fill_column == gate_cache.fill_column && gold_cache.fill_ring == gate_cache.fill_ring
            && gold_cache.fill_address == gate_cache.fill_address && gold_cache.bank_load == gate_cache.bank_load
            && gold_cache.lower_taken == gate_cache.lower_taken && gold_cache.upper_taken == gate_cache.upper_taken
            && gold_cache.bank_word == gate_cache.bank_word && gold_cache.low_select == gate_cache.low_select
            && gold_cache.high_select == gate_cache.high_select);

    assert (gold_interp.data_valid == gate_interp.data_valid && gold_interp.tap_valid == gate_interp.tap_valid
            && gold_interp.first_half == gate_interp.first_half && gold_interp.second_half == gate_interp.second_half
            && gold_interp.horizontal_valid == gate_interp.horizontal_valid
            && gold_interp.held_weight_x == gate_interp.held_weight_x
            && gold_interp.held_weight_y == gate_interp.held_weight_y
            && gold_interp.held_column == gate_interp.held_column && gold_interp.held_bank == gate_interp.held_bank
            && gold_interp.sample_x == gate_interp.sample_x && gold_interp.sample_y == gate_interp.sample_y
            && gold_interp.sample_column == gate_interp.sample_column
            && gold_interp.sample_bank == gate_interp.sample_bank
            && gold_interp.top_register == gate_interp.top_register
            && gold_interp.bottom_register == gate_interp.bottom_register
            && gold_interp.horizontal_half == gate_interp.horizontal_half
            && gold_interp.horizontal_y == gate_interp.horizontal_y && gold_interp.lb_half == gate_interp.lb_half
            && gold_interp.lb_column == gate_interp.lb_column);

    // the taps may differ, but never in a cycle in which the interpolator takes them
    if (gold_interp.first_half || gold_interp.second_half)
      assert (gold_taps == gate_taps);
  end

endmodule
