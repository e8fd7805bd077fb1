`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;  // shift runs at 100 MHz

  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  int chains;
  int half;
  int cycles;

  // 0011 repeated, then 1100 repeated, so the seam marks the position
  function automatic logic pattern(int chain, int cycle);
    logic value;
    value = (cycle % 4) >= 2;
    if (cycle >= half) begin
      value = !value;
    end
    return value ^ chain[0];
  endfunction

  // SHIFT
  // Each line shows scan_out after as many rising edges as its number, taken
  // before the next bit is driven.
  initial begin
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("half=%d", half)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "the plusargs +chains, +half and +cycles are needed");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      string line;
      line = "";
      for (int chain = 0; chain < chains; chain++) begin
        line = {line, $sformatf("%b", scan_out[chain])};
      end
      $display("shift %0d %s", cycle, line);
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
    $display("shift done %0d", cycles);
    $finish;
  end

endmodule
