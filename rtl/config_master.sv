// Configuration bus to the partitions and the merge of their read returns.
module config_master (
  input  logic        clk,
  input  logic        rst_n,

  // request from the slave
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [8:0]  req_addr,
  input  logic [7:0]  req_sel,
  input  logic [31:0] req_wdata,
  input  logic [4:0]  age_limit,

  // bus to the partitions
  output logic        cfg_valid,
  output logic [7:0]  cfg_sel,
  output logic        cfg_write,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        cfg_route_write,   // a route-table write, for the candidate copy
  input  logic [7:0]  cfg_rvalid,
  input  logic [63:0] cfg_rdata,

  // read return
  output logic        return_valid,
  output logic [7:0]  return_byte
);

  localparam logic [8:0] CFG_AGE_LIMIT = 9'd258;

  // REQUESTS
  // The first cycle after reset carries AGE_LIMIT to every partition. The slave
  // holds its ready low then, so no request meets it.
  logic broadcast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast       <= 1'b1;
      cfg_valid       <= 1'b0;
      cfg_sel         <= 8'd0;
      cfg_route_write <= 1'b0;
    end else begin
      broadcast       <= 1'b0;
      cfg_valid       <= req_valid | broadcast;
      cfg_sel         <= broadcast ? 8'hff : (req_valid ? req_sel : 8'd0);
      cfg_route_write <= req_valid & req_write & ~req_addr[8];
    end
  end

  // The address follows the request in every cycle, which keeps the transfer
  // decode off its load path. Write data loads only in the write's own cycle.
  always_ff @(posedge clk) begin
    if (broadcast) begin
      cfg_write <= 1'b1;
      cfg_addr  <= CFG_AGE_LIMIT;
      cfg_wdata <= {27'd0, age_limit};
    end else begin
      cfg_write <= req_write;
      cfg_addr  <= req_addr;
      if (req_write) begin
        cfg_wdata <= req_wdata;
      end
    end
  end

  // READ RETURN
  // A partition drives zero outside its own four beats, so the returns are ORed.
  always_comb begin
    return_byte = 8'd0;
    for (int i = 0; i < 8; i++) begin
      return_byte = return_byte | cfg_rdata[8*i +: 8];
    end
  end

  assign return_valid = (cfg_rvalid != 8'd0);

endmodule
