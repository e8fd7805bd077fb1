// Top registers and status counters behind the AHB-Lite slave.
module top_registers #(
  parameter logic [12:0] BL_MED_RESET      = 13'h040,
  parameter logic [12:0] BL_HIGH_RESET     = 13'h100,
  parameter logic [4:0]  AGE_LIMIT_RESET   = 5'd16,
  parameter logic [15:0] TICK_PERIOD_RESET = 16'd256,
  parameter logic [31:0] LINK_PATH_RESET   = 32'he4e4_e4e4
) (
  input  logic        clk,
  input  logic        rst_n,

  // access from the slave
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,    // as the register stands after this cycle

  // status
  input  logic        init_done,
  input  logic [5:0]  now,
  input  logic        msg_ignored,
  input  logic        fwd_drop,
  input  logic        msg_stall,

  // fields
  output logic [12:0] bl_med,
  output logic [12:0] bl_high,
  output logic [4:0]  age_limit,
  output logic [15:0] tick_period,
  output logic [31:0] link_path,
  output logic [2:0]  rt_sel_next
);

  localparam logic [3:0]  INDEX_ID          = 4'd0;
  localparam logic [3:0]  INDEX_BL_THRESH   = 4'd1;
  localparam logic [3:0]  INDEX_AGE         = 4'd2;
  localparam logic [3:0]  INDEX_LINK_PATH   = 4'd3;
  localparam logic [3:0]  INDEX_RT_SEL      = 4'd4;
  localparam logic [3:0]  INDEX_STATUS      = 4'd5;
  localparam logic [3:0]  INDEX_MSG_IGNORED = 4'd6;
  localparam logic [3:0]  INDEX_FWD_DROP    = 4'd7;
  localparam logic [3:0]  INDEX_MSG_STALL   = 4'd8;
  localparam logic [31:0] ID_VALUE          = 32'h564f_5101;

  logic [2:0] rt_sel;

  // WRITABLE REGISTERS
  logic [12:0] bl_med_next;
  logic [12:0] bl_high_next;
  logic [4:0]  age_limit_next;
  logic [15:0] tick_period_next;
  logic [31:0] link_path_next;

  always_comb begin
    bl_med_next      = bl_med;
    bl_high_next     = bl_high;
    age_limit_next   = age_limit;
    tick_period_next = tick_period;
    link_path_next   = link_path;
    rt_sel_next      = rt_sel;
    if (write_valid) begin
      case (write_index)
        INDEX_BL_THRESH: begin
          bl_med_next  = write_data[12:0];
          bl_high_next = write_data[28:16];
        end
        INDEX_AGE: begin
          age_limit_next   = write_data[4:0];
          tick_period_next = write_data[23:8];
        end
        INDEX_LINK_PATH: begin
          link_path_next = write_data;
        end
        INDEX_RT_SEL: begin
          rt_sel_next = write_data[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_med      <= BL_MED_RESET;
      bl_high     <= BL_HIGH_RESET;
      age_limit   <= AGE_LIMIT_RESET;
      tick_period <= TICK_PERIOD_RESET;
      link_path   <= LINK_PATH_RESET;
      rt_sel      <= 3'd0;
    end else begin
      bl_med      <= bl_med_next;
      bl_high     <= bl_high_next;
      age_limit   <= age_limit_next;
      tick_period <= tick_period_next;
      link_path   <= link_path_next;
      rt_sel      <= rt_sel_next;
    end
  end

  // STATUS COUNTERS
  // Events come from the west and centre regions and are registered here first.
  logic [2:0]  event_q;
  logic [15:0] counter [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 3'd0;
    end else begin
      event_q <= {msg_stall, fwd_drop, msg_ignored};
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[c] <= 16'd0;
      end else if (event_q[c] && counter[c] != 16'hffff) begin
        counter[c] <= counter[c] + 16'd1;
      end
    end
  end

  // READ
  always_comb begin
    case (read_index)
      INDEX_ID:          read_data = ID_VALUE;
      INDEX_BL_THRESH:   read_data = {3'd0, bl_high_next, 3'd0, bl_med_next};
      INDEX_AGE:         read_data = {8'd0, tick_period_next, 3'd0, age_limit_next};
      INDEX_LINK_PATH:   read_data = link_path_next;
      INDEX_RT_SEL:      read_data = {29'd0, rt_sel_next};
      INDEX_STATUS:      read_data = {22'd0, now[5:4], now, 1'b0, init_done};
      INDEX_MSG_IGNORED: read_data = {16'd0, counter[0]};
      INDEX_FWD_DROP:    read_data = {16'd0, counter[1]};
      INDEX_MSG_STALL:   read_data = {16'd0, counter[2]};
      default:           read_data = 32'd0;
    endcase
  end

endmodule
