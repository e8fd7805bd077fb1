// AHB-Lite slave with the address decode, wait states, error responses and read data.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,    // block offset in bits 11:0
  input  logic [1:0]  ahb_htrans,   // bit 1 tells a transfer from IDLE and BUSY
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        init_done,
  input  logic [31:0] link_path,
  input  logic [2:0]  rt_sel_next,

  // top registers
  output logic [3:0]  read_index,
  input  logic [31:0] read_data,
  output logic        reg_write_valid,
  output logic [3:0]  reg_write_index,
  output logic [31:0] reg_write_data,

  // partition accesses
  output logic        req_valid,
  output logic        req_write,
  output logic [8:0]  req_addr,
  output logic [7:0]  req_sel,
  output logic [31:0] req_wdata,
  input  logic        return_valid,
  input  logic [7:0]  return_byte
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_CHECK,
    READ_WAIT,
    ERROR_FIRST,
    ERROR_SECOND,
    HOLD
  } state_t;

  localparam logic [3:0] INDEX_AGE = 4'd2;
  localparam logic [5:0] REG_AGE_LIMIT = 6'd2;
  localparam logic [8:0] CFG_AGE_LIMIT = 9'd258;

  // ADDRESS PHASE DECODE
  // An address phase taken before the map is initialised is held, and its
  // decode runs again from the held copy once the map is ready. The bus
  // address is copied in every cycle outside the hold.
  logic [9:0] bus_word;
  logic       bus_format_bad;
  logic       taken;
  logic       holding;
  logic [9:0] held_word;
  logic       held_write;
  logic       held_format_bad;
  logic [9:0] word;
  logic       write;
  logic       in_top;
  logic       in_route;
  logic       in_port;
  logic       top_mapped;
  logic       port_mapped;
  logic       hreadyout;
  logic       bad;
  logic       accept;
  logic       hold;
  logic       partition_read;
  logic       checked_write;

  assign bus_word       = ahb_haddr[11:2];
  assign bus_format_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign taken          = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (!holding) begin
      held_word       <= bus_word;
      held_write      <= ahb_hwrite;
      held_format_bad <= bus_format_bad;
    end
  end

  assign word        = holding ? held_word : bus_word;
  assign write       = holding ? held_write : ahb_hwrite;
  assign in_top      = (word[9:8] == 2'b00);
  assign in_route    = (word[9:8] == 2'b01);
  assign in_port     = word[9];
  assign top_mapped  = (word[7:4] == 4'd0) & (word[3:0] <= 4'd8);
  assign port_mapped = (word[5:0] <= 6'd2) | ((word[5:0] >= 6'd16) & (word[5:0] <= 6'd34));
  assign bad         = (holding ? held_format_bad : bus_format_bad)
                     | (in_top & ~top_mapped) | (in_port & ~port_mapped);
  assign accept      = init_done & (taken | holding);
  assign hold        = ~init_done & (taken | holding);

  // HREADYOUT falls with the region's reset a cycle before the slave is
  // cleared, so no transfer ends at the edge that resets it.
  assign ahb_hreadyout = hreadyout & rst_n;
  assign read_index  = word[3:0];

  assign partition_read = ~write & (in_route | in_port);
  assign checked_write  = write & (in_route | in_port | (in_top & (word[3:0] == INDEX_AGE)));

  // DATA PHASE
  state_t     state;
  state_t     state_next;
  logic [2:0] wait_count;
  logic [8:0] data_word;
  logic       data_route;
  logic       data_port;
  logic       data_age;
  logic       top_write;
  logic       plane_ok;
  logic       period_ok;
  logic       check_ok;

  assign holding = (state == HOLD);

  // Every valid candidate p must name an egress whose link is in plane p
  always_comb begin
    plane_ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (ahb_hwdata[8*p + 7] && link_path[2*ahb_hwdata[8*p +: 4] +: 2] != 2'(p)) begin
        plane_ok = 1'b0;
      end
    end
  end

  assign period_ok = (ahb_hwdata[23:14] != 10'd0);
  assign check_ok  = (data_route & plane_ok) | (data_age & period_ok) | data_port;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND, HOLD: begin
        state_next = IDLE;
        if (hold) begin
          state_next = HOLD;
        end else if (accept) begin
          if (bad) begin
            state_next = ERROR_FIRST;
          end else if (partition_read) begin
            state_next = READ_WAIT;
          end else if (checked_write) begin
            state_next = WRITE_CHECK;
          end
        end
      end
      WRITE_CHECK: begin
        state_next = check_ok ? IDLE : ERROR_FIRST;
      end
      READ_WAIT: begin
        if (wait_count == 3'd0) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      hreadyout     <= 1'b0;
      ahb_hresp     <= 1'b0;
      top_write     <= 1'b0;
    end else begin
      state         <= state_next;
      hreadyout     <= init_done & ((state_next == IDLE) | (state_next == ERROR_SECOND));
      ahb_hresp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
      top_write     <= accept & ~bad & write & in_top & (word[3:0] != INDEX_AGE);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      data_word  <= word[8:0];
      data_route <= in_route;
      data_port  <= in_port;
      data_age   <= in_top & (word[3:0] == INDEX_AGE);
      wait_count <= 3'd7;
    end else if (state == READ_WAIT) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // TOP REGISTER WRITE
  assign reg_write_valid = top_write | ((state == WRITE_CHECK) & data_age & period_ok);
  assign reg_write_index = data_word[3:0];
  assign reg_write_data  = ahb_hwdata;

  // PARTITION REQUESTS
  // Reads leave at the end of the address phase and writes at the end of the
  // first data-phase cycle, once the write data has been checked.
  logic read_request;
  logic write_request;

  assign read_request  = accept & ~bad & partition_read;
  assign write_request = (state == WRITE_CHECK)
                       & ((data_route & plane_ok) | (data_age & period_ok)
                          | (data_port & (data_word[5:0] != REG_AGE_LIMIT)));

  assign req_valid = read_request | write_request;
  assign req_write = (state == WRITE_CHECK);

  always_comb begin
    if (state == WRITE_CHECK) begin
      if (data_route) begin
        req_addr = {1'b0, data_word[7:0]};
        req_sel  = 8'hff;
      end else if (data_port) begin
        req_addr = {3'b100, data_word[5:0]};
        req_sel  = 8'd1 << data_word[8:6];
      end else begin
        req_addr = CFG_AGE_LIMIT;
        req_sel  = 8'hff;
      end
    end else begin
      if (in_route) begin
        req_addr = {1'b0, word[7:0]};
        req_sel  = 8'd1 << rt_sel_next;
      end else begin
        req_addr = {3'b100, word[5:0]};
        req_sel  = 8'd1 << word[8:6];
      end
    end
  end

  assign req_wdata = data_age ? {27'd0, ahb_hwdata[4:0]} : ahb_hwdata;

  // READ DATA
  // Outside a partition read the register follows the addressed top register,
  // which keeps the transfer decode off its load path. A partition read shifts
  // in its four bytes, least significant first.
  always_ff @(posedge clk) begin
    if (return_valid) begin
      ahb_hrdata <= {return_byte, ahb_hrdata[31:8]};
    end else if (state != READ_WAIT) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
