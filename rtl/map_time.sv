// Map time in ticks, with the tick period changed only at an epoch boundary.
module map_time #(
  parameter logic [15:0] TICK_PERIOD_RESET = 16'd256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tick_period,
  output logic [5:0]  now,
  output logic [15:0] count,           // cycles left in the tick, less one
  output logic        tick,
  output logic [15:0] reload,          // count after a tick
  output logic        sweep_tick_next, // next cycle is in the second-to-last tick of an epoch
  output logic        epoch_end        // this cycle is the last of its epoch
);

  logic [15:0] period_less_one;
  logic [15:0] programmed_less_one;
  logic [15:0] count_next;
  logic [5:0]  now_next;

  // The programmed period is registered here first, because it comes from the
  // register block at the other end of the strip.
  always_ff @(posedge clk) begin
    programmed_less_one <= tick_period - 16'd1;
  end

  assign tick           = (count == 16'd0);
  assign epoch_end      = tick & (now[3:0] == 4'hf);
  assign reload         = epoch_end ? programmed_less_one : period_less_one;
  assign count_next     = tick ? reload : count - 16'd1;
  assign now_next       = now + {5'd0, tick};
  assign sweep_tick_next = (now_next[3:0] == 4'he);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now             <= 6'd0;
      count           <= TICK_PERIOD_RESET - 16'd1;
      period_less_one <= TICK_PERIOD_RESET - 16'd1;
    end else begin
      now   <= now_next;
      count <= count_next;
      if (epoch_end) begin
        period_less_one <= reload;
      end
    end
  end

endmodule
