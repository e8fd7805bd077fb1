// Map-write broadcast of combined messages and of the map initialisation.
module msg_combine (
  input  logic        clk,
  input  logic        rst_n,

  // message taken this cycle
  input  logic        msg_take,
  input  logic [7:0]  msg_group,
  input  logic [1:0]  msg_level,
  input  logic [3:0]  msg_link,
  input  logic        msg_candidate,

  input  logic [31:0] link_path,
  input  logic [5:0]  now,

  // initialisation of bank 0
  input  logic        init_busy,
  input  logic [5:0]  init_word,

  // map write to all partitions
  output logic        map_wr_valid,
  output logic [6:0]  map_wr_word,
  output logic [7:0]  map_wr_mask,
  output logic [7:0]  map_wr_entry,

  output logic        ignored
);

  // PATH
  logic [1:0] path;

  assign path = link_path[2*msg_link +: 2];

  // MAP WRITE
  logic [2:0] entry_index;

  assign entry_index = {msg_group[0], path};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wr_valid <= 1'b0;
      ignored      <= 1'b0;
    end else begin
      map_wr_valid <= init_busy | (msg_take & msg_candidate);
      ignored      <= msg_take & ~msg_candidate;
    end
  end

  // The word, mask and entry load in every cycle. The sweep takes the epoch of
  // its stamps from the entry, valid or not.
  always_ff @(posedge clk) begin
    if (init_busy) begin
      map_wr_word  <= {1'b0, init_word};
      map_wr_mask  <= 8'hff;
      map_wr_entry <= {2'b01, now};
    end else begin
      map_wr_word  <= msg_group[7:1];
      map_wr_mask  <= 8'd1 << entry_index;
      map_wr_entry <= {msg_level, now};
    end
  end

endmodule
