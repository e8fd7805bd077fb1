// Local pending counts and egress levels prepared a cycle ahead of path select.
module port_pending
  import voq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2*NUM_EGRESS-1:0]   bl_level,
  input  logic [PEND_BITS-1:0]      pend_limit,

  // choice of path select, late in the cycle
  input  logic [NUM_EGRESS-1:0]     choose,

  // good grant processed this cycle
  input  logic                      release_valid,
  input  logic [EGRESS_BITS-1:0]    release_egress,

  // egress levels seen by path select, as thermometer codes
  output logic [NUM_EGRESS-1:0]     egress_at_least_1,
  output logic [NUM_EGRESS-1:0]     egress_at_least_2
);

  // BACKLOG LEVEL REGISTER
  logic [2*NUM_EGRESS-1:0] backlog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      backlog <= bl_level;
    end
  end

  // PENDING COUNTS
  logic [PEND_BITS-1:0]  pending [NUM_EGRESS];
  logic [NUM_EGRESS-1:0] release_onehot;

  always_comb begin
    for (int e = 0; e < NUM_EGRESS; e++) begin
      release_onehot[e] = release_valid & (release_egress == EGRESS_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (!rst_n) begin
        pending[e] <= '0;
      end else if (choose[e] && !release_onehot[e]) begin
        pending[e] <= pending[e] + 1'b1;
      end else if (!choose[e] && release_onehot[e]) begin
        pending[e] <= pending[e] - 1'b1;
      end
    end
  end

  // PREPARED LEVELS
  // Each egress level is prepared for the pending count without and with this cycle's choice.
  logic [NUM_EGRESS-1:0] base_at_least_1;
  logic [NUM_EGRESS-1:0] base_at_least_2;
  logic [NUM_EGRESS-1:0] plus_at_least_1;
  logic [NUM_EGRESS-1:0] plus_at_least_2;
  logic [NUM_EGRESS-1:0] base_raise;
  logic [NUM_EGRESS-1:0] plus_raise;

  always_comb begin
    for (int e = 0; e < NUM_EGRESS; e++) begin
      logic [PEND_BITS:0] difference;
      logic               at_limit;
      logic               over_limit;
      logic               below_by_one;

      difference   = {1'b0, pending[e]} - {1'b0, pend_limit};
      at_limit     = ~difference[PEND_BITS];
      over_limit   = at_limit & (difference != '0);
      below_by_one = difference == '1;

      base_raise[e] = release_onehot[e] ? over_limit : at_limit;
      plus_raise[e] = release_onehot[e] ? at_limit : (at_limit | below_by_one);
    end
  end

  logic [NUM_EGRESS-1:0] last_choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_choice <= '0;
    end else begin
      last_choice <= choose;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_EGRESS; e++) begin
      logic [1:0] code;
      code = backlog[2*e +: 2];
      base_at_least_1[e] <= code[1] | code[0] | base_raise[e];
      base_at_least_2[e] <= code[1] | (code[0] & base_raise[e]);
      plus_at_least_1[e] <= code[1] | code[0] | plus_raise[e];
      plus_at_least_2[e] <= code[1] | (code[0] & plus_raise[e]);
    end
  end

  // BYPASS OF THE LAST CHOICE
  assign egress_at_least_1 = (last_choice & plus_at_least_1) | (~last_choice & base_at_least_1);
  assign egress_at_least_2 = (last_choice & plus_at_least_2) | (~last_choice & base_at_least_2);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < NUM_EGRESS; e++) begin
        assert (!(release_onehot[e] && !choose[e] && pending[e] == '0));
      end
      assert ((choose & (choose - 1'b1)) == '0);
    end
  end

endmodule
