// Linked-list queues over eight store banks with reserved tails.
module port_voq_manager
  import voq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // enqueue stage I3
  input  logic                   enqueue_valid,
  input  logic [QUEUE_BITS-1:0]  enqueue_queue,
  input  logic [DESC_BITS-1:0]   select_desc,
  output logic                   bl_enq_valid,
  output logic [EGRESS_BITS-1:0] bl_enq_egress,

  // dequeue read of a good grant
  input  logic                   read_valid,
  input  logic [QUEUE_BITS-1:0]  read_queue,
  output logic [DESC_BITS-1:0]   read_desc,

  // slot accounting
  output logic                   slot_released,
  output logic [FREE_BITS-1:0]   free_count
);

  // LIST POINTERS
  logic [SLOT_BITS-1:0] head [NUM_QUEUES];
  logic [SLOT_BITS-1:0] tail [NUM_QUEUES];

  // ENQUEUE
  logic [DESC_BITS-1:0] enqueue_desc;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_valid;
  logic [SLOT_BITS-1:0] write_slot;
  logic [NUM_BANKS-1:0] write_enable;
  logic [BANK_WIDTH-1:0] write_data;

  always_ff @(posedge clk) begin
    enqueue_desc <= select_desc;
  end

  assign write_slot = tail[enqueue_queue];
  assign write_data = {{(BANK_WIDTH-NEXT_MSB-1){1'b0}}, next_slot, enqueue_desc};

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_enable[b] = enqueue_valid & (write_slot[SLOT_BITS-1:WORD_BITS] == BANK_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        tail[q] <= SLOT_BITS'(q);
      end else if (enqueue_valid && enqueue_queue == QUEUE_BITS'(q)) begin
        tail[q] <= next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_enq_valid <= 1'b0;
    end else begin
      bl_enq_valid <= enqueue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_enq_egress <= '0;
    end else if (enqueue_valid) begin
      bl_enq_egress <= enqueue_queue[EGRESS_BITS-1:0];
    end
  end

  // DEQUEUE READ
  // Back-to-back grants to one queue take the next pointer straight from the read data.
  logic                  last_read_valid;
  logic [QUEUE_BITS-1:0] last_read_queue;
  logic [BANK_BITS-1:0]  last_read_bank;
  logic [SLOT_BITS-1:0]  last_read_slot;
  logic [BANK_WIDTH-1:0] bank_read_data [NUM_BANKS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANK_WIDTH-1:0] read_word;      // bits 63:57 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0]  next_pointer;
  logic                  follow;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [NUM_BANKS-1:0]  read_enable;

  assign read_word    = bank_read_data[last_read_bank];
  assign next_pointer = read_word[NEXT_MSB:NEXT_LSB];
  assign read_desc    = read_word[DESC_BITS-1:0];
  assign follow       = last_read_valid & (last_read_queue == read_queue);
  assign read_slot    = follow ? next_pointer : head[read_queue];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_enable[b] = read_valid & (read_slot[SLOT_BITS-1:WORD_BITS] == BANK_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_valid <= 1'b0;
    end else begin
      last_read_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      last_read_queue <= read_queue;
      last_read_bank  <= read_slot[SLOT_BITS-1:WORD_BITS];
      last_read_slot  <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        head[q] <= SLOT_BITS'(q);
      end else if (last_read_valid && last_read_queue == QUEUE_BITS'(q)) begin
        head[q] <= next_pointer;
      end
    end
  end

  assign slot_released = last_read_valid;

  // STORE BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    voq_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[b]),
      .read_address  (read_slot[WORD_BITS-1:0]),
      .read_data     (bank_read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_slot[WORD_BITS-1:0]),
      .write_data    (write_data)
    );
  end

  // FREE SLOTS
  port_free_slots u_free_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (enqueue_valid),
    .next_slot     (next_slot),
    .next_valid    (next_valid),
    .release_valid (last_read_valid),
    .release_slot  (last_read_slot),
    .free_count    (free_count)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && read_slot == tail[read_queue]));
      assert (!(enqueue_valid && !next_valid));
      assert (!(read_valid && enqueue_valid && read_slot == write_slot));
    end
  end

endmodule
