// Partition registers, route-table access slot and read return.
module port_config
  import voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // configuration bus
  input  logic                     cfg_valid,
  input  logic                     cfg_sel,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_rvalid,
  output logic [7:0]               cfg_rdata,

  // route-table access
  output logic                     route_request,     // slot due two cycles later
  output logic                     route_slot,
  output logic                     route_slot_write,
  output logic [ROUTE_ADDR_BITS-1:0] route_slot_address,
  output logic [ROUTE_BITS-1:0]    route_slot_wdata,
  input  logic [ROUTE_BITS-1:0]    route_rdata,

  // register fields
  output logic                     ctrl_enable,
  output logic [PEND_BITS-1:0]     pend_limit,
  output logic [AGE_BITS-1:0]      age_limit,
  output logic [NUM_EGRESS-1:0]    credit_load,
  output logic [CREDIT_BITS-1:0]   credit_load_value,

  // status
  input  logic                     drop_event,
  input  logic                     void_event,
  input  logic [FREE_BITS-1:0]     free_count,
  input  logic [NUM_EGRESS*CREDIT_BITS-1:0] credit_count,
  input  logic [NUM_EGRESS-1:0]    credit_loaded
);

  // REQUEST STAGE 1
  logic                     request_valid;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_address;
  logic [31:0]              request_wdata;

  assign route_request = cfg_valid & cfg_sel & ~cfg_addr[CFG_ADDR_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid & cfg_sel;
    end
  end

  always_ff @(posedge clk) begin
    request_write   <= cfg_write;
    request_address <= cfg_addr;
    request_wdata   <= cfg_wdata;
  end

  logic       request_register;
  logic [7:0] register_index;

  assign request_register = request_address[CFG_ADDR_BITS-1];
  assign register_index   = request_address[7:0];

  // REGISTER WRITES
  logic register_write;

  assign register_write = request_valid & request_write & request_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      pend_limit  <= PEND_BITS'(PEND_LIMIT_RESET);
      age_limit   <= AGE_BITS'(AGE_LIMIT_RESET);
    end else if (register_write) begin
      if (register_index == 8'(REG_CTRL)) begin
        ctrl_enable <= request_wdata[0];
      end
      if (register_index == 8'(REG_PEND_LIMIT)) begin
        pend_limit <= request_wdata[PEND_BITS-1:0];
      end
      if (register_index == 8'(REG_AGE_LIMIT)) begin
        age_limit <= request_wdata[AGE_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_EGRESS; e++) begin
      credit_load[e] = register_write & (register_index == 8'(REG_CREDIT + e));
    end
  end

  assign credit_load_value = request_wdata[CREDIT_BITS-1:0];

  // STATUS COUNTERS
  logic [STAT_BITS-1:0] drop_count;
  logic [STAT_BITS-1:0] void_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      void_count <= '0;
    end else begin
      if (drop_event && (drop_count != '1)) begin
        drop_count <= drop_count + 1'b1;
      end
      if (void_event && (void_count != '1)) begin
        void_count <= void_count + 1'b1;
      end
    end
  end

  // REQUEST STAGE 2
  logic read_pending;
  logic read_route;
  logic [7:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_slot   <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      route_slot   <= request_valid & ~request_register;
      read_pending <= request_valid & ~request_write;
    end
  end

  always_ff @(posedge clk) begin
    route_slot_write   <= request_write;
    route_slot_address <= request_address[ROUTE_ADDR_BITS-1:0];
    route_slot_wdata   <= request_wdata;
    read_route         <= ~request_register;
    read_index         <= register_index;
  end

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (read_index == 8'(REG_CTRL)) begin
      register_value[0] = ctrl_enable;
    end
    if (read_index == 8'(REG_PEND_LIMIT)) begin
      register_value[PEND_BITS-1:0] = pend_limit;
    end
    if (read_index == 8'(REG_AGE_LIMIT)) begin
      register_value[AGE_BITS-1:0] = age_limit;
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (read_index == 8'(REG_CREDIT + e)) begin
        register_value[CREDIT_BITS-1:0] = credit_count[e*CREDIT_BITS +: CREDIT_BITS];
        register_value[8]               = credit_loaded[e];
      end
    end
    if (read_index == 8'(REG_DROP_COUNT)) begin
      register_value[STAT_BITS-1:0] = drop_count;
    end
    if (read_index == 8'(REG_VOID_COUNT)) begin
      register_value[STAT_BITS-1:0] = void_count;
    end
    if (read_index == 8'(REG_FREE)) begin
      register_value[FREE_BITS-1:0] = free_count;
    end
  end

  // REQUEST STAGE 3
  logic        read_ready;
  logic        read_ready_route;
  logic [31:0] read_register_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_ready_route   <= read_route;
    read_register_word <= register_value;
  end

  // READ RETURN, LOW BYTE FIRST
  logic [31:0] read_word;
  logic [23:0] read_shift;
  logic [1:0]  beats_left;

  assign read_word = read_ready_route ? route_rdata : read_register_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
      beats_left <= '0;
    end else if (read_ready) begin
      cfg_rvalid <= 1'b1;
      cfg_rdata  <= read_word[7:0];
      beats_left <= 2'd3;
    end else if (beats_left != 2'd0) begin
      cfg_rdata  <= read_shift[7:0];
      beats_left <= beats_left - 2'd1;
    end else begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_shift <= read_word[31:8];
    end else begin
      read_shift <= {8'd0, read_shift[23:8]};
    end
  end

endmodule
