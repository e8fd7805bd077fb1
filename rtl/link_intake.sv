// Congestion link buffers and the round-robin arbiter that takes one message per cycle.
module link_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  // fabric links
  input  logic [15:0]  cong_in_valid,
  output logic [15:0]  cong_in_ready,
  input  logic [191:0] cong_in_msg,

  // candidate lookup of every head message
  output logic [127:0] head_group,
  input  logic [15:0]  candidate,

  // egress levels and the sweep's bank deadlines
  input  logic [31:0]  bl_level,
  input  logic [1:0]   sweep_deadline,

  // message register
  output logic         msg_valid,
  output logic [7:0]   msg_group,
  output logic [1:0]   msg_level,   // raised by the level of its egress
  output logic [1:0]   msg_hops,
  output logic [3:0]   msg_link,
  output logic         msg_candidate  // the link is a candidate of the group
);

  logic [15:0] ready;

  localparam int NUM_LINKS = 16;

  // LINK BUFFERS
  logic [1:0]           fill      [NUM_LINKS];
  logic [1:0]           fill_next [NUM_LINKS];
  logic [11:0]          head      [NUM_LINKS];
  logic [11:0]          second    [NUM_LINKS];
  logic [NUM_LINKS-1:0] push;
  logic [NUM_LINKS-1:0] pop;
  logic [NUM_LINKS-1:0] request;
  logic [NUM_LINKS-1:0] ready_next;

  assign push = cong_in_valid & cong_in_ready;

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link
    logic [11:0] incoming;

    assign incoming             = cong_in_msg[12*i +: 12];
    assign head_group[8*i +: 8] = head[i][7:0];
    assign fill_next[i]         = fill[i] + {1'b0, push[i]} - {1'b0, pop[i]};
    assign request[i]           = (fill[i] != 2'd0);
    assign ready_next[i]        = init_done & (fill_next[i] != 2'd2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[i] <= 2'd0;
      end else begin
        fill[i] <= fill_next[i];
      end
    end

    // Ready is low whenever the buffer is full, so a push finds a free entry
    always_ff @(posedge clk) begin
      case ({push[i], pop[i]})
        2'b10: begin
          if (fill[i] == 2'd0) begin
            head[i] <= incoming;
          end else begin
            second[i] <= incoming;
          end
        end
        2'b01: begin
          head[i] <= second[i];
        end
        2'b11: begin
          if (fill[i] == 2'd1) begin
            head[i] <= incoming;
          end else begin
            head[i]   <= second[i];
            second[i] <= incoming;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= ready_next;
    end
  end

  // Ready falls with the region's reset a cycle before the buffers are
  // cleared, so no message is taken at the edge that resets them.
  assign cong_in_ready = ready & {16{rst_n}};

  // HOP RULE
  // The level copy trails bl_level by one cycle and keeps the strip crossing
  // off the arbitration path.
  logic [31:0] level_copy;
  logic [1:0]  raised [NUM_LINKS];

  always_ff @(posedge clk) begin
    level_copy <= bl_level;
  end

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_raise
    always_comb begin
      case ({head[i][9:8], level_copy[2*i +: 2]})
        4'b00_00: raised[i] = 2'b00;
        4'b00_01: raised[i] = 2'b00;
        4'b01_00: raised[i] = 2'b00;
        4'b00_10: raised[i] = 2'b01;
        4'b00_11: raised[i] = 2'b01;
        4'b01_01: raised[i] = 2'b01;
        4'b10_00: raised[i] = 2'b01;
        4'b11_00: raised[i] = 2'b01;
        default:  raised[i] = 2'b10;
      endcase
    end
  end

  // ROUND-ROBIN ARBITER
  logic [NUM_LINKS-1:0] priority_mask;   // links after the last one served
  logic [NUM_LINKS-1:0] masked;
  logic [NUM_LINKS-1:0] candidates;
  logic [NUM_LINKS-1:0] grant;
  logic                 stall;
  logic                 load;

  assign masked     = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & (~candidates + 1'b1);
  assign stall      = msg_valid & sweep_deadline[msg_group[7]];
  assign load       = ~msg_valid | ~stall;
  assign pop        = load ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (load && request != '0) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // MESSAGE SELECT
  logic [11:0] chosen;
  logic [1:0]  chosen_level;
  logic [3:0]  chosen_link;

  always_comb begin
    chosen       = '0;
    chosen_level = '0;
    chosen_link  = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      chosen       = chosen | (head[i] & {12{grant[i]}});
      chosen_level = chosen_level | (raised[i] & {2{grant[i]}});
      chosen_link  = chosen_link | (4'(i) & {4{grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid <= 1'b0;
    end else if (load) begin
      msg_valid <= (request != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      msg_group     <= chosen[7:0];
      msg_level     <= chosen_level;
      msg_hops      <= chosen[11:10];
      msg_link      <= chosen_link;
      msg_candidate <= ((candidate & grant) != '0);
    end
  end

endmodule
