// Upstream forward of combined messages that have crossed fewer than three hops.
module upstream_forward (
  input  logic        clk,
  input  logic        rst_n,

  // message taken this cycle
  input  logic        msg_take,
  input  logic [7:0]  msg_group,
  input  logic [1:0]  msg_level,
  input  logic [1:0]  msg_hops,

  // upstream link
  output logic        cong_up_valid,
  input  logic        cong_up_ready,
  output logic [11:0] cong_up_msg,

  output logic        drop
);

  // TWO-ENTRY BUFFER
  logic        second_valid;
  logic [11:0] second;
  logic [11:0] incoming;
  logic        forward;
  logic        pop;
  logic        push;

  assign incoming = {msg_hops + 2'd1, msg_level, msg_group};
  assign forward  = msg_take & (msg_hops != 2'd3);
  assign pop      = cong_up_valid & cong_up_ready;
  assign push     = forward & (~second_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cong_up_valid <= 1'b0;
      second_valid  <= 1'b0;
      drop          <= 1'b0;
    end else begin
      cong_up_valid <= second_valid | push | (cong_up_valid & ~pop);
      second_valid  <= second_valid ? (~pop | push) : (push & cong_up_valid & ~pop);
      drop          <= forward & ~push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cong_up_msg <= second_valid ? second : incoming;
    end else if (push && !cong_up_valid) begin
      cong_up_msg <= incoming;
    end
    if (push) begin
      second <= incoming;
    end
  end

endmodule
