// Path select in I2: cost of each candidate, lowest cost, throttle code.
module port_path_select
  import voq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // I2 inputs
  input  logic                            select_valid,
  input  logic [1:0]                      select_class,
  input  logic [ROUTE_BITS-1:0]           route_entry,
  input  logic [NUM_PATHS*ENTRY_BITS-1:0] map_entries,
  input  logic [TIME_BITS-1:0]            now,
  input  logic [AGE_BITS-1:0]             age_limit,
  input  logic [NUM_EGRESS-1:0]           egress_at_least_1,
  input  logic [NUM_EGRESS-1:0]           egress_at_least_2,

  // choice, late in the cycle
  output logic [NUM_EGRESS-1:0]           choose,
  output logic                            drop_event,

  // throttle
  output logic [1:0]                      port_throttle,

  // enqueue stage I3
  output logic                            enqueue_valid,
  output logic [QUEUE_BITS-1:0]           enqueue_queue
);

  // FRESH STAMPS
  // The mask is built from registers while the map is read, so the late timestamp only selects a bit.
  logic [63:0] fresh_by_age;
  logic [63:0] fresh_reversed;
  logic [63:0] fresh_by_stamp;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      fresh_by_age[k] = k <= 32'(age_limit);
    end
    for (int j = 0; j < 64; j++) begin
      fresh_reversed[j] = fresh_by_age[(64 - j) % 64];
    end
  end

  always_comb begin
    fresh_by_stamp = fresh_reversed;
    for (int i = 0; i < TIME_BITS; i++) begin
      if (now[i]) begin
        fresh_by_stamp = (fresh_by_stamp << (1 << i)) | (fresh_by_stamp >> (64 - (1 << i)));
      end
    end
  end

  // CANDIDATE COSTS AS THERMOMETER CODES
  logic [NUM_PATHS-1:0]   valid;
  logic [EGRESS_BITS-1:0] egress [NUM_PATHS];
  logic [NUM_PATHS-1:0]   cost_1;
  logic [NUM_PATHS-1:0]   cost_2;
  logic [NUM_PATHS-1:0]   cost_3;
  logic [NUM_PATHS-1:0]   cost_4;
  logic [NUM_PATHS-1:0]   higher_1;
  logic [NUM_PATHS-1:0]   higher_2;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      logic [ENTRY_BITS-1:0] entry;
      logic                  fresh;
      logic                  map_1;
      logic                  map_2;
      logic                  egress_1;
      logic                  egress_2;

      valid[p]  = route_entry[8*p + CANDIDATE_VALID];
      egress[p] = route_entry[8*p +: EGRESS_BITS];

      entry       = map_entries[ENTRY_BITS*p +: ENTRY_BITS];
      fresh       = fresh_by_stamp[entry[TIME_BITS-1:0]];
      map_1       = ~fresh | entry[LEVEL_MSB] | entry[LEVEL_LSB];
      map_2       = fresh & entry[LEVEL_MSB];

      egress_1 = egress_at_least_1[egress[p]];
      egress_2 = egress_at_least_2[egress[p]];

      cost_1[p]   = map_1 | egress_1;
      cost_2[p]   = map_2 | egress_2 | (map_1 & egress_1);
      cost_3[p]   = (map_2 & egress_1) | (map_1 & egress_2);
      cost_4[p]   = map_2 & egress_2;
      higher_1[p] = map_1 | egress_1;
      higher_2[p] = map_2 | egress_2;
    end
  end

  // LOWEST COST, TIE TO THE LOWEST PATH
  logic [NUM_PATHS-1:0] not_above [NUM_PATHS];
  logic [NUM_PATHS-1:0] win;

  always_comb begin
    for (int a = 0; a < NUM_PATHS; a++) begin
      for (int b = 0; b < NUM_PATHS; b++) begin
        not_above[a][b] = (~cost_1[a] | cost_1[b]) & (~cost_2[a] | cost_2[b]) &
                          (~cost_3[a] | cost_3[b]) & (~cost_4[a] | cost_4[b]);
      end
    end
    for (int p = 0; p < NUM_PATHS; p++) begin
      win[p] = valid[p];
      for (int q = 0; q < NUM_PATHS; q++) begin
        if (q < p) begin
          win[p] = win[p] & ~(valid[q] & not_above[q][p]);
        end
        if (q > p) begin
          win[p] = win[p] & (~valid[q] | not_above[p][q]);
        end
      end
    end
  end

  logic                   any_valid;
  logic [EGRESS_BITS-1:0] chosen_egress;

  assign any_valid  = |valid;
  assign drop_event = select_valid & ~any_valid;

  always_comb begin
    chosen_egress = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      chosen_egress = chosen_egress | ({EGRESS_BITS{win[p]}} & egress[p]);
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      choose[e] = 1'b0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        choose[e] = choose[e] | (select_valid & win[p] & (egress[p] == EGRESS_BITS'(e)));
      end
    end
  end

  // THROTTLE CODE
  logic       all_higher_1;
  logic       all_higher_2;
  logic [1:0] throttle_code;

  assign all_higher_1 = &(higher_1 | ~valid);
  assign all_higher_2 = &(higher_2 | ~valid);

  always_comb begin
    if (!any_valid) begin
      throttle_code = THROTTLE_DROP;
    end else if (all_higher_2) begin
      throttle_code = LEVEL_HIGH;
    end else if (all_higher_1) begin
      throttle_code = LEVEL_MEDIUM;
    end else begin
      throttle_code = LEVEL_LOW;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_throttle <= LEVEL_LOW;
    end else if (select_valid) begin
      port_throttle <= throttle_code;
    end
  end

  // QUEUE
  logic [CLASS_BITS-1:0] class_index;

  always_comb begin
    if (32'(select_class) >= NUM_CLASSES) begin
      class_index = CLASS_BITS'(NUM_CLASSES - 1);
    end else begin
      class_index = CLASS_BITS'(select_class);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
    end else begin
      enqueue_valid <= select_valid & any_valid;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_queue <= QUEUE_BITS'({class_index, chosen_egress});
  end

endmodule
