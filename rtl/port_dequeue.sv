// Crossbar requests, grant processing and credits.
module port_dequeue
  import voq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // crossbar
  output logic [NUM_QUEUES-1:0]     xbar_req,
  output logic [NUM_QUEUES-1:0]     xbar_req_more,
  input  logic                      xbar_gnt_valid,
  input  logic [QUEUE_BITS-1:0]     xbar_gnt_queue,
  output logic                      xbar_desc_valid,
  output logic [DESC_BITS-1:0]      xbar_desc,
  input  logic [NUM_EGRESS-1:0]     xbar_credit,

  // backlog event
  output logic                      bl_deq_valid,
  output logic [EGRESS_BITS-1:0]    bl_deq_egress,

  // enqueue stage I3
  input  logic                      enqueue_valid,
  input  logic [QUEUE_BITS-1:0]     enqueue_queue,

  // store read
  output logic                      read_valid,
  output logic [QUEUE_BITS-1:0]     read_queue,
  input  logic [DESC_BITS-1:0]      read_desc,

  // configuration and status
  input  logic [NUM_EGRESS-1:0]     credit_load,
  input  logic [CREDIT_BITS-1:0]    credit_load_value,
  output logic [NUM_EGRESS*CREDIT_BITS-1:0] credit_count,
  output logic [NUM_EGRESS-1:0]     credit_loaded,
  output logic                      void_event
);

  // INPUT REGISTERS
  logic                  grant_valid;
  logic [QUEUE_BITS-1:0] grant_queue;
  logic [NUM_EGRESS-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      credit_return <= '0;
    end else begin
      grant_valid   <= xbar_gnt_valid;
      credit_return <= xbar_credit;
    end
  end

  always_ff @(posedge clk) begin
    grant_queue <= xbar_gnt_queue;
  end

  // COUNTS
  logic [COUNT_BITS-1:0]  queue_count [NUM_QUEUES];
  logic [CREDIT_BITS-1:0] credit [NUM_EGRESS];
  logic [NUM_QUEUES-1:0]  queue_at_least_1;
  logic [NUM_QUEUES-1:0]  queue_at_least_2;
  logic [NUM_QUEUES-1:0]  queue_at_least_3;
  logic [NUM_EGRESS-1:0]  credit_at_least_1;
  logic [NUM_EGRESS-1:0]  credit_at_least_2;
  logic [NUM_EGRESS-1:0]  credit_at_least_3;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_at_least_1[q] = queue_count[q] != '0;
      queue_at_least_2[q] = queue_count[q][COUNT_BITS-1:1] != '0;
      queue_at_least_3[q] = queue_at_least_2[q] & (queue_count[q] != COUNT_BITS'(2));
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      credit_at_least_1[e] = credit[e] != '0;
      credit_at_least_2[e] = credit[e][CREDIT_BITS-1:1] != '0;
      credit_at_least_3[e] = credit_at_least_2[e] & (credit[e] != CREDIT_BITS'(2));
      credit_count[e*CREDIT_BITS +: CREDIT_BITS] = credit[e];
    end
  end

  // GRANT PROCESSING
  logic [EGRESS_BITS-1:0] grant_egress;
  logic                   good;
  logic [NUM_QUEUES-1:0]  queue_taken;
  logic [NUM_QUEUES-1:0]  queue_added;
  logic [NUM_EGRESS-1:0]  credit_taken;
  logic [NUM_EGRESS-1:0]  credit_added;

  assign grant_egress = grant_queue[EGRESS_BITS-1:0];
  logic grant_exists;

  assign grant_exists = 32'(grant_queue) < NUM_QUEUES;
  assign good         = grant_valid & grant_exists & queue_at_least_1[grant_queue] & credit_at_least_1[grant_egress];
  assign void_event   = grant_valid & ~good;
  assign read_valid   = good;
  assign read_queue   = grant_queue;
  assign credit_added = credit_return & credit_loaded;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_taken[q] = good & (grant_queue == QUEUE_BITS'(q));
      queue_added[q] = enqueue_valid & (enqueue_queue == QUEUE_BITS'(q));
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      credit_taken[e] = good & (grant_egress == EGRESS_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        queue_count[q] <= '0;
      end else if (queue_added[q] != queue_taken[q]) begin
        queue_count[q] <= queue_count[q] + {{(COUNT_BITS-1){queue_taken[q]}}, 1'b1};
      end
    end
  end

  // A load replaces the count, whatever returns or grants fall in the same cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (!rst_n) begin
        credit[e]        <= '0;
        credit_loaded[e] <= 1'b0;
      end else if (credit_load[e]) begin
        credit[e]        <= credit_load_value;
        credit_loaded[e] <= 1'b1;
      end else if (credit_added[e] != credit_taken[e]) begin
        credit[e] <= credit[e] + {{(CREDIT_BITS-1){credit_taken[e]}}, 1'b1};
      end
    end
  end

  // REQUESTS FROM THE NEXT COUNTS
  logic [NUM_QUEUES-1:0] queue_next_1;
  logic [NUM_QUEUES-1:0] queue_next_2;
  logic [NUM_EGRESS-1:0] credit_next_1;
  logic [NUM_EGRESS-1:0] credit_next_2;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      case ({queue_added[q], queue_taken[q]})
        2'b10: begin
          queue_next_1[q] = 1'b1;
          queue_next_2[q] = queue_at_least_1[q];
        end
        2'b01: begin
          queue_next_1[q] = queue_at_least_2[q];
          queue_next_2[q] = queue_at_least_3[q];
        end
        default: begin
          queue_next_1[q] = queue_at_least_1[q];
          queue_next_2[q] = queue_at_least_2[q];
        end
      endcase
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (credit_load[e]) begin
        credit_next_1[e] = credit_load_value != '0;
        credit_next_2[e] = credit_load_value[CREDIT_BITS-1:1] != '0;
      end else begin
        case ({credit_added[e], credit_taken[e]})
          2'b10: begin
            credit_next_1[e] = 1'b1;
            credit_next_2[e] = credit_at_least_1[e];
          end
          2'b01: begin
            credit_next_1[e] = credit_at_least_2[e];
            credit_next_2[e] = credit_at_least_3[e];
          end
          default: begin
            credit_next_1[e] = credit_at_least_1[e];
            credit_next_2[e] = credit_at_least_2[e];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        xbar_req[q]      <= 1'b0;
        xbar_req_more[q] <= 1'b0;
      end else begin
        xbar_req[q]      <= queue_next_1[q] & credit_next_1[q % NUM_EGRESS];
        xbar_req_more[q] <= queue_next_2[q] & credit_next_2[q % NUM_EGRESS];
      end
    end
  end

  // EVENTS AND DESCRIPTOR OUT
  logic read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_deq_valid    <= 1'b0;
      read_done       <= 1'b0;
      xbar_desc_valid <= 1'b0;
      xbar_desc       <= '0;
    end else begin
      bl_deq_valid    <= good;
      read_done       <= good;
      xbar_desc_valid <= read_done;
      if (read_done) begin
        xbar_desc <= read_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_deq_egress <= '0;
    end else if (good) begin
      bl_deq_egress <= grant_egress;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        assert (!(queue_added[q] && queue_count[q] == COUNT_BITS'(NUM_STORAGE)));
      end
      for (int e = 0; e < NUM_EGRESS; e++) begin
        assert (!(credit_added[e] && !credit_taken[e] && credit[e] == '1));
      end
    end
  end

endmodule
