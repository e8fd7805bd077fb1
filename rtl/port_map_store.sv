// Congestion map in two banks with message and sweep write channels.
module port_map_store
  import voq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // message write
  input  logic                          map_wr_valid,
  input  logic [MAP_WORD_BITS-1:0]      map_wr_word,
  input  logic [7:0]                    map_wr_mask,
  input  logic [ENTRY_BITS-1:0]         map_wr_entry,

  // sweep write
  input  logic                          map_sw_valid,
  input  logic [MAP_WORD_BITS-1:0]      map_sw_word,
  input  logic [7:0]                    map_sw_mask,
  input  logic [TIME_BITS-1:0]          map_now,

  // lookup in I1, entries in I2
  input  logic                          lookup_valid,
  input  logic [GROUP_BITS-1:0]         lookup_group,
  output logic [NUM_PATHS*ENTRY_BITS-1:0] select_entries,
  output logic [TIME_BITS-1:0]          select_now
);

  // INPUT REGISTERS
  logic                     message_valid;
  logic [MAP_WORD_BITS-1:0] message_word;
  logic [7:0]               message_mask;
  logic [ENTRY_BITS-1:0]    message_entry;
  logic                     sweep_valid;
  logic [MAP_WORD_BITS-1:0] sweep_word;
  logic [7:0]               sweep_mask;
  logic [TIME_BITS-1:0]     now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      sweep_valid   <= 1'b0;
    end else begin
      message_valid <= map_wr_valid;
      sweep_valid   <= map_sw_valid;
    end
  end

  always_ff @(posedge clk) begin
    message_word  <= map_wr_word;
    message_mask  <= map_wr_mask;
    message_entry <= map_wr_entry;
    sweep_word    <= map_sw_word;
    sweep_mask    <= map_sw_mask;
    now           <= map_now;
  end

  assign select_now = now;

  // BANK WRITES
  logic [1:0]            message_bank;
  logic [1:0]            sweep_bank;
  logic [1:0]            write_message;
  logic [1:0]            write_enable;
  logic [WORD_BITS-1:0]  write_address [2];
  logic [BANK_WIDTH-1:0] write_data [2];
  logic [BANK_WIDTH-1:0] write_mask [2];
  logic [ENTRY_BITS-1:0] sweep_entry;

  assign sweep_entry  = {LEVEL_MEDIUM, now};
  assign message_bank = {message_word[6], ~message_word[6]} & {2{message_valid}};
  assign sweep_bank   = {sweep_word[6], ~sweep_word[6]} & {2{sweep_valid}};

  // A message and a sweep never share a bank, and the message is taken if they ever do
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_message[b] = message_bank[b];
      write_enable[b]  = message_bank[b] | sweep_bank[b];
      if (write_message[b]) begin
        write_address[b] = message_word[WORD_BITS-1:0];
        write_data[b]    = {8{message_entry}};
        for (int i = 0; i < 8; i++) begin
          write_mask[b][i*8 +: 8] = {8{message_mask[i]}};
        end
      end else begin
        write_address[b] = sweep_word[WORD_BITS-1:0];
        write_data[b]    = {8{sweep_entry}};
        for (int i = 0; i < 8; i++) begin
          write_mask[b][i*8 +: 8] = {8{sweep_mask[i]}};
        end
      end
    end
  end

  // BANK READS
  logic [1:0]            read_enable;
  logic [BANK_WIDTH-1:0] read_data [2];

  assign read_enable = {lookup_group[7], ~lookup_group[7]} & {2{lookup_valid}};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    map_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[b]),
      .read_address  (lookup_group[6:1]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  // BANK AND HALF SELECT
  logic select_bank;
  logic select_half;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      select_bank <= lookup_group[7];
      select_half <= lookup_group[0];
    end
  end

  always_comb begin
    case ({select_bank, select_half})
      2'b00:   select_entries = read_data[0][31:0];
      2'b01:   select_entries = read_data[0][63:32];
      2'b10:   select_entries = read_data[1][31:0];
      default: select_entries = read_data[1][63:32];
    endcase
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((message_bank & sweep_bank) == 2'b00);
    end
  end

endmodule
