// Free-slot bitmap with the next free slot held one cycle ahead.
module port_free_slots
  import voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // enqueue takes the held slot
  input  logic                 take,
  output logic [SLOT_BITS-1:0] next_slot,
  output logic                 next_valid,

  // slot given back after its read
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic [FREE_BITS-1:0] free_count
);

  // Slots are searched as 8 groups of 8 bytes of 8 slots.
  localparam int GROUPS = NUM_SLOTS / 64;

  // The held slot is kept out of the bitmap, so the search of this cycle never finds it again.
  logic [NUM_SLOTS-1:0] free_map;

  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    for (int i = 0; i < 8; i++) begin
      lowest_of_eight[i] = bits[i] & ~|(bits & 8'((1 << i) - 1));
    end
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] onehot);
    encode_eight = '0;
    for (int i = 0; i < 8; i++) begin
      encode_eight = encode_eight | ({3{onehot[i]}} & 3'(i));
    end
  endfunction

  // SEARCH
  logic [NUM_SLOTS/8-1:0] byte_any;
  logic [7:0]             byte_lowest [NUM_SLOTS/8];
  logic [GROUPS-1:0]      group_any;
  logic [7:0]             group_lowest_byte [GROUPS];
  logic [GROUPS-1:0]      group_take;
  logic [NUM_SLOTS/8-1:0] byte_take;
  logic                   found;
  logic [SLOT_BITS-1:0]   found_slot;

  always_comb begin
    for (int j = 0; j < NUM_SLOTS/8; j++) begin
      byte_any[j]    = |free_map[8*j +: 8];
      byte_lowest[j] = lowest_of_eight(free_map[8*j +: 8]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]         = |byte_any[8*g +: 8];
      group_lowest_byte[g] = lowest_of_eight(byte_any[8*g +: 8]);
    end
    group_take = lowest_of_eight(group_any);
    found      = |group_any;
    for (int g = 0; g < GROUPS; g++) begin
      byte_take[8*g +: 8] = group_lowest_byte[g] & {8{group_take[g]}};
    end
  end

  always_comb begin
    logic [2:0] byte_index;
    logic [2:0] bit_index;

    byte_index = '0;
    bit_index  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      byte_index = byte_index | ({3{group_take[g]}} & encode_eight(group_lowest_byte[g]));
    end
    for (int j = 0; j < NUM_SLOTS/8; j++) begin
      bit_index = bit_index | ({3{byte_take[j]}} & encode_eight(byte_lowest[j]));
    end
    found_slot = {encode_eight(group_take), byte_index, bit_index};
  end

  // HOLD AND UPDATE
  logic                 refill;
  logic [NUM_SLOTS-1:0] taken_bits;
  logic [NUM_SLOTS-1:0] release_bits;

  assign refill = ~next_valid | take;

  always_comb begin
    for (int j = 0; j < NUM_SLOTS/8; j++) begin
      taken_bits[8*j +: 8] = byte_lowest[j] & {8{byte_take[j] & refill}};
    end
    release_bits = '0;
    release_bits[release_slot] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map                 <= '1;
      free_map[NUM_QUEUES-1:0] <= '0;
      next_valid               <= 1'b0;
    end else begin
      free_map <= (free_map & ~taken_bits) | release_bits;
      if (refill) begin
        next_valid <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      next_slot <= found_slot;
    end
  end

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= FREE_BITS'(NUM_STORAGE);
    end else if (take != release_valid) begin
      free_count <= free_count + {{(FREE_BITS-1){take}}, 1'b1};
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !next_valid));
      assert (!(release_valid && free_map[release_slot]));
      assert (!(release_valid && next_valid && release_slot == next_slot));
      assert (free_count <= FREE_BITS'(NUM_STORAGE));
    end
  end

endmodule
