module map_bank (clk, raddr, rdata);
  input clk;
  input [6:0] raddr;
  output [63:0] rdata;
  wire [63:0] unused_wdata;
  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(raddr),
    .ren_in(1'b1),
    .rdata_out(rdata),
    .waddr_in(7'd0),
    .wen_in(1'b0),
    .wdata_in(unused_wdata),
    .wmask_in(64'd0)
  );
endmodule
