(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule

(* blackbox *)
module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in,
                        output [63:0] rd_out);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
                           input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in,
                           output [63:0] rdata_out);
endmodule
