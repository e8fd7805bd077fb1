`timescale 1ns/1ps
module solstice_voq_reset_tb;
  import voq_pkg::*;

  localparam int PRE_RESET_CYCLES = 2;
  localparam int RESET_CYCLES     = 6;
  localparam int AFTER_CYCLES     = 120;

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #0.5 clk = ~clk;

  // INPUTS
  logic [7:0]              port_valid;
  logic [383:0]            port_desc;
  logic [7:0]              xbar_gnt_valid;
  logic [8*QUEUE_BITS-1:0] xbar_gnt_queue;
  logic [127:0]            xbar_credit;
  logic [15:0]             cong_in_valid;
  logic [191:0]            cong_in_msg;
  logic                    cong_up_ready;
  logic                    ahb_hsel;
  logic [31:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [2:0]              ahb_hburst;
  logic [3:0]              ahb_hprot;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic                    scan_en;
  logic [15:0]             scan_in;

  // OUTPUTS
  logic [7:0]              port_ready;
  logic [15:0]             port_throttle;
  logic [8*NUM_QUEUES-1:0] xbar_req;
  logic [8*NUM_QUEUES-1:0] xbar_req_more;
  logic [7:0]              xbar_desc_valid;
  logic [383:0]            xbar_desc;
  logic [15:0]             cong_in_ready;
  logic                    cong_up_valid;
  logic [11:0]             cong_up_msg;
  logic [31:0]             ahb_hrdata;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [15:0]             scan_out;

  solstice_voq dut (.*);

  // STIMULUS
  // Valid inputs, credits, ahb_hsel, ahb_htrans (IDLE) and scan_en stay low.
  // With +data_x the ready inputs are low and every other input except the
  // clock and reset is X. Otherwise the ready inputs are high and the data
  // inputs hold a fixed pattern.
  initial begin
    port_valid     = '0;
    xbar_gnt_valid = '0;
    xbar_credit    = '0;
    cong_in_valid  = '0;
    ahb_hsel       = 1'b0;
    ahb_htrans     = 2'b00;
    scan_en        = 1'b0;
    if ($test$plusargs("data_x")) begin
      cong_up_ready  = 1'b0;
      ahb_hready     = 1'b0;
      port_desc      = 'x;
      xbar_gnt_queue = 'x;
      cong_in_msg    = 'x;
      ahb_haddr      = 'x;
      ahb_hwrite     = 1'bx;
      ahb_hsize      = 'x;
      ahb_hburst     = 'x;
      ahb_hprot      = 'x;
      ahb_hwdata     = 'x;
      scan_in        = 'x;
    end else begin
      cong_up_ready  = 1'b1;
      ahb_hready     = 1'b1;
      port_desc      = {192{2'b10}};
      xbar_gnt_queue = {8{QUEUE_BITS'(5)}};
      cong_in_msg    = {16{12'h9a5}};
      ahb_haddr      = 32'h0000_0010;
      ahb_hwrite     = 1'b0;
      ahb_hsize      = 3'b010;
      ahb_hburst     = 3'b000;
      ahb_hprot      = 4'b0011;
      ahb_hwdata     = 32'h1234_5678;
      scan_in        = 16'h5555;
    end
  end

  // RESET
  // rst_n falls 0.3 ns after a rising edge, and cycle n is the state after the
  // nth rising edge from then.
  int cycle = -PRE_RESET_CYCLES;

  initial begin
    repeat (PRE_RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b1;
    $display("release after cycle %0d", RESET_CYCLES);
    repeat (AFTER_CYCLES) @(posedge clk);
    #0.9 $display("reset done %0d", cycle);
    $finish;
  end

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.8;
    $write("cycle %0d rst_n=%b port_ready=%b port_throttle=%b", cycle, rst_n, port_ready, port_throttle);
    $write(" xbar_req=%b xbar_req_more=%b xbar_desc_valid=%b", xbar_req, xbar_req_more, xbar_desc_valid);
    $write(" cong_in_ready=%b cong_up_valid=%b", cong_in_ready, cong_up_valid);
    $display(" ahb_hreadyout=%b ahb_hresp=%b", ahb_hreadyout, ahb_hresp);
  end

endmodule
