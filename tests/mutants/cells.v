// the tie-low cell drives 0 as in the A stepping

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk,
                        input ce_in);
endmodule

(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk,
                       input ce_in);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
                           input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in,
                           output [63:0] rdata_out);
endmodule

(* blackbox *)
module fakeregfile_64x64 (input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,
                          input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in,
                          output [63:0] rdata_out);
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule
