// Descriptor intake, storage admission and route lookup.
module port_intake
  import voq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // port
  input  logic                       port_valid,
  output logic                       port_ready,
  input  logic [DESC_BITS-1:0]       port_desc,

  // admission
  input  logic                       ctrl_enable,
  input  logic                       route_request,
  input  logic                       drop_event,
  input  logic                       slot_released,

  // route-table access slot
  input  logic                       route_slot,
  input  logic                       route_slot_write,
  input  logic [ROUTE_ADDR_BITS-1:0] route_slot_address,
  input  logic [ROUTE_BITS-1:0]      route_slot_wdata,
  output logic [ROUTE_BITS-1:0]      route_rdata,

  // lookup stage I1
  output logic                       lookup_valid,
  output logic [GROUP_BITS-1:0]      lookup_group,

  // select stage I2
  output logic                       select_valid,
  output logic [DESC_BITS-1:0]       select_desc
);

  // I0 HANDSHAKE
  logic                 accept;
  logic [DESC_BITS-1:0] lookup_desc;

  assign accept = port_valid & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
      select_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_desc <= port_desc;
    end
    select_desc <= lookup_desc;
  end

  assign lookup_group = lookup_desc[GROUP_MSB:GROUP_LSB];

  // ADMISSION
  // Space is the free slots less the descriptors accepted but not yet enqueued or dropped.
  // The drop and the handshake arrive late, so every outcome is prepared from the released slot.
  logic [FREE_BITS-1:0] space;
  logic [FREE_BITS-1:0] space_base;
  logic [FREE_BITS-1:0] space_base_less_1;
  logic [FREE_BITS-1:0] space_base_plus_1;
  logic [FREE_BITS-1:0] space_next;
  logic                 space_at_least_1;
  logic                 space_at_least_2;
  logic                 base_at_least_1;
  logic                 base_at_least_2;
  logic                 space_left;

  assign space_at_least_1  = space != '0;
  assign space_at_least_2  = space[FREE_BITS-1:1] != '0;
  assign space_base        = space + FREE_BITS'(slot_released);
  assign space_base_less_1 = space_base - 1'b1;
  assign space_base_plus_1 = space_base + 1'b1;
  assign base_at_least_1   = space_at_least_1 | slot_released;
  assign base_at_least_2   = space_at_least_2 | (space_at_least_1 & slot_released);

  always_comb begin
    case ({drop_event, accept})
      2'b10:   space_next = space_base_plus_1;
      2'b01:   space_next = space_base_less_1;
      default: space_next = space_base;
    endcase
  end

  always_comb begin
    case ({drop_event, accept})
      2'b10:   space_left = 1'b1;
      2'b01:   space_left = base_at_least_2;
      default: space_left = base_at_least_1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space      <= FREE_BITS'(NUM_STORAGE);
      port_ready <= 1'b0;
    end else begin
      space      <= space_next;
      port_ready <= ctrl_enable & space_left & ~route_request;
    end
  end

  // ROUTE TABLE
  logic                       route_enable;
  logic [ROUTE_ADDR_BITS-1:0] route_address;

  assign route_enable  = lookup_valid | route_slot;
  assign route_address = route_slot ? route_slot_address : lookup_group;

  route_table_ram u_route_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (route_enable),
    .write_enable (route_slot & route_slot_write),
    .address      (route_address),
    .write_data   (route_slot_wdata),
    .read_data    (route_rdata)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(route_slot && lookup_valid));
      assert (!(accept && space == '0));
    end
  end

endmodule
