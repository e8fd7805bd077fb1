// The top's copy of each group's candidate egresses, written with the route table.
module candidate_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // route-table write seen on the configuration bus
  input  logic         write_valid,
  input  logic [7:0]   write_group,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  write_data,    // bits 6:4 of each byte are not kept
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup for the head message of every link
  input  logic [127:0] head_group,
  output logic [15:0]  candidate
);

  // WRITE REGISTER
  // The write is registered where the bus passes and applied a cycle later.
  // The order of a route-table write and a message is free.
  logic        pending;
  logic [7:0]  pending_group;
  logic [3:0]  pending_valid;
  logic [15:0] pending_egress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_valid <= 4'd0;
    end else begin
      pending       <= write_valid;
      pending_valid <= {write_data[31], write_data[23], write_data[15], write_data[7]};
    end
  end

  always_ff @(posedge clk) begin
    pending_group  <= write_group;
    pending_egress <= {write_data[27:24], write_data[19:16], write_data[11:8], write_data[3:0]};
  end

  // CANDIDATE SET
  // A group's candidates are kept as a set of egresses. The plane rule puts
  // candidate p in plane p, so egress e can only stand at position LINK_PATH[e]
  // and the set holds the same facts as the four bytes.
  logic [15:0] pending_set;

  always_comb begin
    pending_set = 16'd0;
    for (int p = 0; p < 4; p++) begin
      if (pending_valid[p]) begin
        pending_set = pending_set | (16'd1 << pending_egress[4*p +: 4]);
      end
    end
  end

  // TABLE
  // Each group's row has its own clock gate, so a row holds without a feedback
  // multiplexer on every bit. Reset opens every gate, and the rows load empty
  // sets from the second cycle of reset on.
  logic [255:0] column [16];
  logic [15:0]  group_high;
  logic [15:0]  group_low;

  assign group_high = 16'd1 << pending_group[7:4];
  assign group_low  = 16'd1 << pending_group[3:0];

  for (genvar g = 0; g < 256; g++) begin : g_group
    logic        row_enable;
    logic        row_clk;
    logic [15:0] row;

    assign row_enable = ~rst_n | (pending & group_high[g / 16] & group_low[g % 16]);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= pending_set;
    end

    for (genvar e = 0; e < 16; e++) begin : g_bit
      assign column[e][g] = row[e];
    end
  end

  // LOOKUP
  // Link e only needs bit e of its head group's row.
  for (genvar e = 0; e < 16; e++) begin : g_lookup
    assign candidate[e] = column[e][head_group[8*e +: 8]];
  end

endmodule
