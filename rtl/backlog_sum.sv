// Backlog counters of the sixteen egresses, summed over the partitions' events.
module backlog_sum (
  input  logic        clk,
  input  logic        rst_n,

  // events of the eight partitions
  input  logic [7:0]  enq_valid,
  input  logic [31:0] enq_egress,
  input  logic [7:0]  deq_valid,
  input  logic [31:0] deq_egress,

  input  logic [12:0] bl_med,
  input  logic [12:0] bl_high,
  output logic [31:0] bl_level
);

  localparam int NUM_PORTS  = 8;
  localparam int NUM_EGRESS = 16;

  // EVENT REGISTERS
  logic [7:0]  enq_valid_q;
  logic [31:0] enq_egress_q;
  logic [7:0]  deq_valid_q;
  logic [31:0] deq_egress_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q <= '0;
      deq_valid_q <= '0;
    end else begin
      enq_valid_q <= enq_valid;
      deq_valid_q <= deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_egress_q <= enq_egress;
    deq_egress_q <= deq_egress;
  end

  // CHANGE PER EGRESS
  logic [4:0] change [NUM_EGRESS];   // -8 to +8

  for (genvar e = 0; e < NUM_EGRESS; e++) begin : g_change
    logic [3:0] enq_sum;
    logic [3:0] deq_sum;

    always_comb begin
      enq_sum = 4'd0;
      deq_sum = 4'd0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        enq_sum = enq_sum + {3'd0, enq_valid_q[i] & (enq_egress_q[4*i +: 4] == 4'(e))};
        deq_sum = deq_sum + {3'd0, deq_valid_q[i] & (deq_egress_q[4*i +: 4] == 4'(e))};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        change[e] <= 5'd0;
      end else begin
        change[e] <= {1'b0, enq_sum} - {1'b0, deq_sum};
      end
    end
  end

  // COUNTERS AND LEVELS
  // A counter cannot leave 0 to 3840 (eight partitions of 480 descriptors), so
  // the thirteen bits need no saturation.
  logic [12:0] backlog [NUM_EGRESS];
  logic [1:0]  level   [NUM_EGRESS];

  for (genvar e = 0; e < NUM_EGRESS; e++) begin : g_egress
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        backlog[e] <= 13'd0;
        level[e]   <= 2'b00;
      end else begin
        backlog[e] <= backlog[e] + {{8{change[e][4]}}, change[e]};
        if (backlog[e] >= bl_high) begin
          level[e] <= 2'b10;
        end else if (backlog[e] >= bl_med) begin
          level[e] <= 2'b01;
        end else begin
          level[e] <= 2'b00;
        end
      end
    end

    assign bl_level[2*e +: 2] = level[e];
  end

endmodule
