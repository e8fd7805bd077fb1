// Map initialisation and the age sweep with two-bit epoch stamps.
module age_sweep (
  input  logic        clk,
  input  logic        rst_n,

  // message register
  input  logic        msg_valid,
  input  logic        msg_bank,
  output logic        stall,
  output logic [1:0]  deadline,   // registered, so that the link intake can form its own stall

  // map writes presented this cycle
  input  logic        map_wr_valid,
  input  logic [6:0]  map_wr_word,
  input  logic [7:0]  map_wr_mask,
  input  logic [1:0]  map_wr_epoch,   // epoch of the cycle before

  // time
  input  logic [1:0]  epoch,
  input  logic [15:0] count,
  input  logic        tick,
  input  logic [15:0] reload,
  input  logic        sweep_tick_next,
  input  logic        epoch_end,

  // initialisation
  output logic        init_busy,
  output logic [5:0]  init_word,
  output logic        init_done,

  // sweep write to all partitions
  output logic        map_sw_valid,
  output logic [6:0]  map_sw_word,
  output logic [7:0]  map_sw_mask
);

  // INITIALISATION
  logic [6:0] init_count;

  assign init_busy = ~init_count[6];
  assign init_done = init_count[6];
  assign init_word = init_count[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 7'd0;
    end else if (init_busy) begin
      init_count <= init_count + 7'd1;
    end
  end

  // EPOCH STAMPS
  // Stamps are written in the cycle that a map write is presented. The message
  // and sweep writes of one cycle never share a bank, so each bank takes one of
  // them. Both carry the epoch of the cycle before, which is never later than
  // that of the timestamp the partitions write, so an entry is never swept late.
  logic [15:0] stamp [128];

  for (genvar b = 0; b < 2; b++) begin : g_stamp_bank
    logic       wr_here;
    logic       write;
    logic [5:0] write_word;
    logic [7:0] write_mask;
    logic [7:0] word_high;
    logic [7:0] word_low;

    assign wr_here    = map_wr_valid & (map_wr_word[6] == 1'(b));
    assign write      = wr_here | (map_sw_valid & (map_sw_word[6] == 1'(b)));
    assign write_word = wr_here ? map_wr_word[5:0] : map_sw_word[5:0];
    assign write_mask = wr_here ? map_wr_mask : map_sw_mask;
    assign word_high  = 8'd1 << write_word[5:3];
    assign word_low   = 8'd1 << write_word[2:0];

    for (genvar w = 0; w < 64; w++) begin : g_word
      logic        hit;
      logic [15:0] stamps;

      assign hit             = write & word_high[w / 8] & word_low[w % 8];
      assign stamp[64*b + w] = stamps;

      always_ff @(posedge clk) begin
        for (int j = 0; j < 8; j++) begin
          if (hit && write_mask[j]) begin
            stamps[2*j +: 2] <= map_wr_epoch;
          end
        end
      end
    end
  end

  // SWEEP POINTERS
  logic [6:0]  pointer [2];       // bit 6 set when the bank is done for the epoch
  logic [1:0]  work;
  logic [1:0]  message_bank;
  logic [1:0]  grant;
  logic [1:0]  target;
  logic [7:0]  mask [2];
  logic        msg_take;

  assign stall        = msg_valid & deadline[msg_bank];
  assign msg_take     = msg_valid & ~stall;
  assign message_bank = {msg_take & msg_bank, msg_take & ~msg_bank};
  assign work         = {~pointer[1][6], ~pointer[0][6]} & {2{init_done}};
  assign target       = epoch + 2'd1;

  // A bank at its deadline takes the channel, otherwise any bank the message
  // leaves free. Both banks are never at the deadline together, because the
  // channel is busy in every cycle while both have words left.
  assign grant[0] = deadline[0] | (~deadline[1] & work[0] & ~message_bank[0]);
  assign grant[1] = ~grant[0] & (deadline[1] | (work[1] & ~message_bank[1]));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [15:0] visited;
    logic        wr_same;
    logic [6:0]  pointer_next;
    logic        deadline_next;
    logic [6:0]  pointer_step;
    logic        deadline_stay;
    logic        deadline_step;

    assign visited = stamp[{1'(b), pointer[b][5:0]}];
    assign wr_same = map_wr_valid & (map_wr_word == {1'(b), pointer[b][5:0]});

    // Entries that the presented message write refreshes are left out, because
    // their stamps are not written until the end of this cycle.
    for (genvar j = 0; j < 8; j++) begin : g_entry
      assign mask[b][j] = (visited[2*j +: 2] == target) & ~(wr_same & map_wr_mask[j]);
    end

    // The deadline holds next cycle when the words left equal the cycles left
    // in the second-to-last tick, that is count + pointer = 64. A sweep write
    // reaches the banks a few cycles after its grant, so ending a tick early
    // keeps every swept entry younger than 64 ticks when it lands. Both
    // outcomes of the grant are prepared, because the grant depends on the
    // message register at the west end and arrives late. A tick period of 64
    // can start that tick at the deadline.
    assign pointer_step  = pointer[b] + 7'd1;
    assign deadline_stay = sweep_tick_next & ~pointer[b][6]
                         & (tick ? (reload == 16'd63) & (pointer[b][5:0] == 6'd0)
                                 : (count[15:7] == 9'd0) & (count[6:0] == 7'd64 - pointer[b]));
    assign deadline_step = sweep_tick_next & ~pointer_step[6] & ~tick
                         & (count[15:7] == 9'd0) & (count[6:0] == 7'd64 - pointer_step);
    assign pointer_next  = epoch_end ? 7'd0 : (grant[b] ? pointer_step : pointer[b]);
    assign deadline_next = ~epoch_end & (grant[b] ? deadline_step : deadline_stay);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[b]  <= 7'd0;
        deadline[b] <= 1'b0;
      end else begin
        pointer[b]  <= pointer_next;
        deadline[b] <= deadline_next;
      end
    end
  end

  // SWEEP CHANNEL
  logic [7:0] grant_mask;

  assign grant_mask = grant[1] ? mask[1] : mask[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_sw_valid <= 1'b0;
    end else begin
      map_sw_valid <= init_busy | ((grant != 2'b00) & (grant_mask != 8'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      map_sw_word <= {1'b1, init_word};
      map_sw_mask <= 8'hff;
    end else begin
      map_sw_word <= grant[1] ? {1'b1, pointer[1][5:0]} : {1'b0, pointer[0][5:0]};
      map_sw_mask <= grant_mask;
    end
  end

endmodule
