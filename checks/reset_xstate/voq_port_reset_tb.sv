`timescale 1ns/1ps
module voq_port_reset_tb;
  import voq_pkg::*;

  localparam int PRE_RESET_CYCLES = 2;
  localparam int RESET_CYCLES     = 6;
  localparam int AFTER_CYCLES     = 120;

  // CLOCK AND RESET
  // rst_n starts unknown, as the top's reset register does, so that the
  // partition's assertions stay quiet before the first reset.
  logic clk   = 1'b0;
  logic rst_n = 1'bx;

  always #0.5 clk = ~clk;

  // INPUTS
  logic                         port_valid;
  logic [DESC_BITS-1:0]         port_desc;
  logic                         xbar_gnt_valid;
  logic [QUEUE_BITS-1:0]        xbar_gnt_queue;
  logic [NUM_EGRESS-1:0]        xbar_credit;
  logic [2*NUM_EGRESS-1:0]      bl_level;
  logic                         map_wr_valid;
  logic [MAP_WORD_BITS-1:0]     map_wr_word;
  logic [7:0]                   map_wr_mask;
  logic [ENTRY_BITS-1:0]        map_wr_entry;
  logic                         map_sw_valid;
  logic [MAP_WORD_BITS-1:0]     map_sw_word;
  logic [7:0]                   map_sw_mask;
  logic [TIME_BITS-1:0]         map_now;
  logic                         cfg_valid;
  logic                         cfg_sel;
  logic                         cfg_write;
  logic [CFG_ADDR_BITS-1:0]     cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic                         scan_en;
  logic [3:0]                   scan_in;

  // OUTPUTS
  logic                         port_ready;
  logic [1:0]                   port_throttle;
  logic [NUM_QUEUES-1:0]        xbar_req;
  logic [NUM_QUEUES-1:0]        xbar_req_more;
  logic                         xbar_desc_valid;
  logic [DESC_BITS-1:0]         xbar_desc;
  logic                         bl_enq_valid;
  logic [EGRESS_BITS-1:0]       bl_enq_egress;
  logic                         bl_deq_valid;
  logic [EGRESS_BITS-1:0]       bl_deq_egress;
  logic                         cfg_rvalid;
  logic [7:0]                   cfg_rdata;
  logic [3:0]                   scan_out;

  voq_port dut (.*);

  // STIMULUS
  // Valid inputs, credits and scan_en stay low. With +data_x every other
  // input except the clock and reset is X, otherwise it holds a fixed pattern.
  initial begin
    port_valid     = 1'b0;
    xbar_gnt_valid = 1'b0;
    xbar_credit    = '0;
    map_wr_valid   = 1'b0;
    map_sw_valid   = 1'b0;
    cfg_valid      = 1'b0;
    scan_en        = 1'b0;
    if ($test$plusargs("data_x")) begin
      port_desc      = 'x;
      xbar_gnt_queue = 'x;
      bl_level       = 'x;
      map_wr_word    = 'x;
      map_wr_mask    = 'x;
      map_wr_entry   = 'x;
      map_sw_word    = 'x;
      map_sw_mask    = 'x;
      map_now        = 'x;
      cfg_sel        = 1'bx;
      cfg_write      = 1'bx;
      cfg_addr       = 'x;
      cfg_wdata      = 'x;
      scan_in        = 'x;
    end else begin
      port_desc      = {DESC_BITS/2{2'b10}};
      xbar_gnt_queue = QUEUE_BITS'(5);
      bl_level       = {NUM_EGRESS{2'b01}};
      map_wr_word    = 7'h25;
      map_wr_mask    = 8'h5a;
      map_wr_entry   = 8'h96;
      map_sw_word    = 7'h1a;
      map_sw_mask    = 8'ha5;
      map_now        = 6'd17;
      cfg_sel        = 1'b1;
      cfg_write      = 1'b0;
      cfg_addr       = 9'h022;
      cfg_wdata      = 32'h1234_5678;
      scan_in        = 4'b0101;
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
    $write(" bl_enq_valid=%b bl_enq_egress=%b", bl_enq_valid, bl_enq_egress);
    $write(" bl_deq_valid=%b bl_deq_egress=%b", bl_deq_valid, bl_deq_egress);
    $display(" cfg_rvalid=%b cfg_rdata=%b", cfg_rvalid, cfg_rdata);
  end

endmodule
