`timescale 1ns/1ps

module stale_lines;

  kafue_corr_tb bench ();

  // Each level must write a line-buffer word before it uses it, so words left from an earlier level
  // or from a core reset never reach a cost. Every word is overwritten at each level start, or
  // +stale_after=N cycles later for the control, which must fail.
  int stale_after = 0;
  int poison_edge = -1;
  int poisoned = 0;

  initial
    if (!$value$plusargs("stale_after=%d", stale_after))
      stale_after = 0;

  always @(negedge bench.clk) begin
    if (bench.dut.level_start === 1'b1)
      poison_edge = bench.cycle + stale_after;
    if (bench.cycle == poison_edge) begin
      for (int address = 0; address < 128; address++) begin
        bench.dut.u_line_buffer.g_bank[0].u_ram.u_macro.mem[address] = {$urandom, $urandom};
        bench.dut.u_line_buffer.g_bank[1].u_ram.u_macro.mem[address] = {$urandom, $urandom};
        bench.dut.u_line_buffer.g_bank[2].u_ram.u_macro.mem[address] = {$urandom, $urandom};
        bench.dut.u_line_buffer.g_bank[3].u_ram.u_macro.mem[address] = {$urandom, $urandom};
        bench.dut.u_line_buffer.g_bank[4].u_ram.u_macro.mem[address] = {$urandom, $urandom};
        bench.dut.u_line_buffer.g_bank[5].u_ram.u_macro.mem[address] = {$urandom, $urandom};
        bench.dut.u_line_buffer.g_bank[6].u_ram.u_macro.mem[address] = {$urandom, $urandom};
        bench.dut.u_line_buffer.g_bank[7].u_ram.u_macro.mem[address] = {$urandom, $urandom};
      end
      poisoned++;
      $display("stale_lines: line buffer overwritten at clk edge %0d", bench.cycle);
    end
  end

  final
    $display("stale_lines: %0d levels", poisoned);

endmodule
