// Top of Solstice-VOQ with the eight port partitions, the congestion manager and the register slave.
module solstice_voq
  import voq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // port parsers
  input  logic [7:0]      port_valid,
  output logic [7:0]      port_ready,
  input  logic [383:0]    port_desc,
  output logic [15:0]     port_throttle,

  // crossbar
  output logic [8*NUM_QUEUES-1:0] xbar_req,
  output logic [8*NUM_QUEUES-1:0] xbar_req_more,
  input  logic [7:0]      xbar_gnt_valid,
  input  logic [8*QUEUE_BITS-1:0] xbar_gnt_queue,
  output logic [7:0]      xbar_desc_valid,
  output logic [383:0]    xbar_desc,
  input  logic [127:0]    xbar_credit,

  // congestion links
  input  logic [15:0]     cong_in_valid,
  output logic [15:0]     cong_in_ready,
  input  logic [191:0]    cong_in_msg,
  output logic            cong_up_valid,
  input  logic            cong_up_ready,
  output logic [11:0]     cong_up_msg,

  // AHB-Lite
  input  logic            ahb_hsel,
  input  logic [31:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]      ahb_hburst,   // every beat is taken as a single access
  input  logic [3:0]      ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,

  // test
  input  logic            scan_en,
  input  logic [15:0]     scan_in,
  output logic [15:0]     scan_out
);

  localparam int NQ = NUM_QUEUES;
  localparam int QB = QUEUE_BITS;

  localparam logic [12:0] BL_MED_RESET      = 13'h040;
  localparam logic [12:0] BL_HIGH_RESET     = 13'h100;
  localparam logic [15:0] TICK_PERIOD_RESET = 16'd256;
  localparam logic [31:0] LINK_PATH_RESET   = 32'he4e4_e4e4;

  // RESET
  localparam int RESET_WEST   = 8;
  localparam int RESET_CENTRE = 9;
  localparam int RESET_EAST   = 10;

  logic        rst_sync_n;
  logic [10:0] rst_out_n;
  logic [7:0]  port_rst_n;
  logic        west_rst_n;
  logic        centre_rst_n;
  logic        east_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  reset_distribution #(
    .NUM_OUTPUTS (11)
  ) u_reset_distribution (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst_out_n  (rst_out_n)
  );

  assign port_rst_n   = rst_out_n[7:0];

  // Each partition's ready falls with its reset a cycle before the partition
  // is cleared, so no descriptor is taken at the edge that resets it.
  logic [7:0] partition_ready;

  assign port_ready = partition_ready & port_rst_n;
  assign west_rst_n   = rst_out_n[RESET_WEST];
  assign centre_rst_n = rst_out_n[RESET_CENTRE];
  assign east_rst_n   = rst_out_n[RESET_EAST];

  // PARTITION SIGNALS
  logic [7:0]  bl_enq_valid;
  logic [31:0] bl_enq_egress;
  logic [7:0]  bl_deq_valid;
  logic [31:0] bl_deq_egress;
  logic [31:0] bl_level;
  logic        map_wr_valid;
  logic [6:0]  map_wr_word;
  logic [7:0]  map_wr_mask;
  logic [7:0]  map_wr_entry;
  logic        map_sw_valid;
  logic [6:0]  map_sw_word;
  logic [7:0]  map_sw_mask;
  logic [5:0]  map_now;
  logic        cfg_valid;
  logic [7:0]  cfg_sel;
  logic        cfg_write;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  cfg_rvalid;
  logic [63:0] cfg_rdata;

  // REGISTERS
  logic [12:0] bl_med;
  logic [12:0] bl_high;
  logic [4:0]  age_limit;
  logic [15:0] tick_period;
  logic [31:0] link_path;
  logic [2:0]  rt_sel_next;
  logic [3:0]  read_index;
  logic [31:0] read_data;
  logic        reg_write_valid;
  logic [3:0]  reg_write_index;
  logic [31:0] reg_write_data;
  logic        msg_ignored;
  logic        fwd_drop;
  logic        init_done;

  // WEST: LINK INTAKE, CANDIDATES AND UPSTREAM FORWARD
  logic         msg_valid;
  logic [7:0]   msg_group;
  logic [1:0]   msg_level;
  logic [1:0]   msg_hops;
  logic [3:0]   msg_link;
  logic         msg_candidate;
  logic         msg_take;
  logic         stall;
  logic [1:0]   sweep_deadline;
  logic [127:0] head_group;
  logic [15:0]  candidate;
  logic         route_write;

  assign msg_take = msg_valid & ~stall;

  link_intake u_link_intake (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .init_done     (init_done),
    .cong_in_valid (cong_in_valid),
    .cong_in_ready (cong_in_ready),
    .cong_in_msg   (cong_in_msg),
    .head_group    (head_group),
    .candidate     (candidate),
    .bl_level      (bl_level),
    .sweep_deadline (sweep_deadline),
    .msg_valid     (msg_valid),
    .msg_group     (msg_group),
    .msg_level     (msg_level),
    .msg_hops      (msg_hops),
    .msg_link      (msg_link),
    .msg_candidate (msg_candidate)
  );

  candidate_table u_candidate_table (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .scan_en     (scan_en),
    .write_valid (route_write),
    .write_group (cfg_addr[7:0]),
    .write_data  (cfg_wdata),
    .head_group  (head_group),
    .candidate   (candidate)
  );

  upstream_forward u_upstream_forward (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .msg_take      (msg_take),
    .msg_group     (msg_group),
    .msg_level     (msg_level),
    .msg_hops      (msg_hops),
    .cong_up_valid (cong_up_valid),
    .cong_up_ready (cong_up_ready),
    .cong_up_msg   (cong_up_msg),
    .drop          (fwd_drop)
  );

  // CENTRE: BACKLOG, MAP WRITES, SWEEP AND TIME
  logic [15:0] time_count;
  logic        tick;
  logic [15:0] tick_reload;
  logic        sweep_tick_next;
  logic        epoch_end;
  logic        init_busy;
  logic [5:0]  init_word;

  backlog_sum u_backlog_sum (
    .clk        (clk),
    .rst_n      (centre_rst_n),
    .enq_valid  (bl_enq_valid),
    .enq_egress (bl_enq_egress),
    .deq_valid  (bl_deq_valid),
    .deq_egress (bl_deq_egress),
    .bl_med     (bl_med),
    .bl_high    (bl_high),
    .bl_level   (bl_level)
  );

  msg_combine u_msg_combine (
    .clk              (clk),
    .rst_n            (centre_rst_n),
    .msg_take         (msg_take),
    .msg_group        (msg_group),
    .msg_level        (msg_level),
    .msg_link         (msg_link),
    .msg_candidate    (msg_candidate),
    .link_path        (link_path),
    .now              (map_now),
    .init_busy        (init_busy),
    .init_word        (init_word),
    .map_wr_valid     (map_wr_valid),
    .map_wr_word      (map_wr_word),
    .map_wr_mask      (map_wr_mask),
    .map_wr_entry     (map_wr_entry),
    .ignored          (msg_ignored)
  );

  map_time #(
    .TICK_PERIOD_RESET (TICK_PERIOD_RESET)
  ) u_map_time (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .tick_period    (tick_period),
    .now            (map_now),
    .count          (time_count),
    .tick           (tick),
    .reload         (tick_reload),
    .sweep_tick_next (sweep_tick_next),
    .epoch_end      (epoch_end)
  );

  age_sweep u_age_sweep (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .msg_valid      (msg_valid),
    .msg_bank       (msg_group[7]),
    .stall          (stall),
    .deadline       (sweep_deadline),
    .map_wr_valid   (map_wr_valid),
    .map_wr_word    (map_wr_word),
    .map_wr_mask    (map_wr_mask),
    .map_wr_epoch   (map_wr_entry[5:4]),
    .epoch          (map_now[5:4]),
    .count          (time_count),
    .tick           (tick),
    .reload         (tick_reload),
    .sweep_tick_next (sweep_tick_next),
    .epoch_end      (epoch_end),
    .init_busy      (init_busy),
    .init_word      (init_word),
    .init_done      (init_done),
    .map_sw_valid   (map_sw_valid),
    .map_sw_word    (map_sw_word),
    .map_sw_mask    (map_sw_mask)
  );

  // EAST: AHB-LITE, REGISTERS AND CONFIGURATION
  logic        req_valid;
  logic        req_write;
  logic [8:0]  req_addr;
  logic [7:0]  req_sel;
  logic [31:0] req_wdata;
  logic        return_valid;
  logic [7:0]  return_byte;

  ahb_slave u_ahb_slave (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .init_done       (init_done),
    .link_path       (link_path),
    .rt_sel_next     (rt_sel_next),
    .read_index      (read_index),
    .read_data       (read_data),
    .reg_write_valid (reg_write_valid),
    .reg_write_index (reg_write_index),
    .reg_write_data  (reg_write_data),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_sel         (req_sel),
    .req_wdata       (req_wdata),
    .return_valid    (return_valid),
    .return_byte     (return_byte)
  );

  top_registers #(
    .BL_MED_RESET      (BL_MED_RESET),
    .BL_HIGH_RESET     (BL_HIGH_RESET),
    .AGE_LIMIT_RESET   (5'(AGE_LIMIT_RESET)),
    .TICK_PERIOD_RESET (TICK_PERIOD_RESET),
    .LINK_PATH_RESET   (LINK_PATH_RESET)
  ) u_top_registers (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .write_valid (reg_write_valid),
    .write_index (reg_write_index),
    .write_data  (reg_write_data),
    .read_index  (read_index),
    .read_data   (read_data),
    .init_done   (init_done),
    .now         (map_now),
    .msg_ignored (msg_ignored),
    .fwd_drop    (fwd_drop),
    .msg_stall   (stall),
    .bl_med      (bl_med),
    .bl_high     (bl_high),
    .age_limit   (age_limit),
    .tick_period (tick_period),
    .link_path   (link_path),
    .rt_sel_next (rt_sel_next)
  );

  config_master u_config_master (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_sel         (req_sel),
    .req_wdata       (req_wdata),
    .age_limit       (age_limit),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_route_write (route_write),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .return_valid    (return_valid),
    .return_byte     (return_byte)
  );

  // SCAN
  // Chain 4j+c runs through chain c of u_port<2j> and then chain c of
  // u_port<2j+1>. Layout stitches the top's own registers and the lockup
  // latches in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] chain_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 16'd0;

  // PARTITIONS
  voq_port u_port0 (
    .clk             (clk),
    .rst_n           (port_rst_n[0]),
    .port_valid      (port_valid[0]),
    .port_ready      (partition_ready[0]),
    .port_desc       (port_desc[47:0]),
    .port_throttle   (port_throttle[1:0]),
    .xbar_req        (xbar_req[NQ*0 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*0 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[0]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*0 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[0]),
    .xbar_desc       (xbar_desc[47:0]),
    .xbar_credit     (xbar_credit[15:0]),
    .bl_enq_valid    (bl_enq_valid[0]),
    .bl_enq_egress   (bl_enq_egress[3:0]),
    .bl_deq_valid    (bl_deq_valid[0]),
    .bl_deq_egress   (bl_deq_egress[3:0]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[0]),
    .cfg_rdata       (cfg_rdata[7:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (chain_out[3:0])
  );

  voq_port u_port1 (
    .clk             (clk),
    .rst_n           (port_rst_n[1]),
    .port_valid      (port_valid[1]),
    .port_ready      (partition_ready[1]),
    .port_desc       (port_desc[95:48]),
    .port_throttle   (port_throttle[3:2]),
    .xbar_req        (xbar_req[NQ*1 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*1 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[1]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*1 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[1]),
    .xbar_desc       (xbar_desc[95:48]),
    .xbar_credit     (xbar_credit[31:16]),
    .bl_enq_valid    (bl_enq_valid[1]),
    .bl_enq_egress   (bl_enq_egress[7:4]),
    .bl_deq_valid    (bl_deq_valid[1]),
    .bl_deq_egress   (bl_deq_egress[7:4]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[1]),
    .cfg_rdata       (cfg_rdata[15:8]),
    .scan_en         (scan_en),
    .scan_in         (chain_out[3:0]),
    .scan_out        (chain_out[7:4])
  );

  voq_port u_port2 (
    .clk             (clk),
    .rst_n           (port_rst_n[2]),
    .port_valid      (port_valid[2]),
    .port_ready      (partition_ready[2]),
    .port_desc       (port_desc[143:96]),
    .port_throttle   (port_throttle[5:4]),
    .xbar_req        (xbar_req[NQ*2 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*2 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[2]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*2 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[2]),
    .xbar_desc       (xbar_desc[143:96]),
    .xbar_credit     (xbar_credit[47:32]),
    .bl_enq_valid    (bl_enq_valid[2]),
    .bl_enq_egress   (bl_enq_egress[11:8]),
    .bl_deq_valid    (bl_deq_valid[2]),
    .bl_deq_egress   (bl_deq_egress[11:8]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[2]),
    .cfg_rdata       (cfg_rdata[23:16]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (chain_out[11:8])
  );

  voq_port u_port3 (
    .clk             (clk),
    .rst_n           (port_rst_n[3]),
    .port_valid      (port_valid[3]),
    .port_ready      (partition_ready[3]),
    .port_desc       (port_desc[191:144]),
    .port_throttle   (port_throttle[7:6]),
    .xbar_req        (xbar_req[NQ*3 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*3 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[3]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*3 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[3]),
    .xbar_desc       (xbar_desc[191:144]),
    .xbar_credit     (xbar_credit[63:48]),
    .bl_enq_valid    (bl_enq_valid[3]),
    .bl_enq_egress   (bl_enq_egress[15:12]),
    .bl_deq_valid    (bl_deq_valid[3]),
    .bl_deq_egress   (bl_deq_egress[15:12]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[3]),
    .cfg_rdata       (cfg_rdata[31:24]),
    .scan_en         (scan_en),
    .scan_in         (chain_out[11:8]),
    .scan_out        (chain_out[15:12])
  );

  voq_port u_port4 (
    .clk             (clk),
    .rst_n           (port_rst_n[4]),
    .port_valid      (port_valid[4]),
    .port_ready      (partition_ready[4]),
    .port_desc       (port_desc[239:192]),
    .port_throttle   (port_throttle[9:8]),
    .xbar_req        (xbar_req[NQ*4 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*4 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[4]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*4 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[4]),
    .xbar_desc       (xbar_desc[239:192]),
    .xbar_credit     (xbar_credit[79:64]),
    .bl_enq_valid    (bl_enq_valid[4]),
    .bl_enq_egress   (bl_enq_egress[19:16]),
    .bl_deq_valid    (bl_deq_valid[4]),
    .bl_deq_egress   (bl_deq_egress[19:16]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[4]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[4]),
    .cfg_rdata       (cfg_rdata[39:32]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (chain_out[19:16])
  );

  voq_port u_port5 (
    .clk             (clk),
    .rst_n           (port_rst_n[5]),
    .port_valid      (port_valid[5]),
    .port_ready      (partition_ready[5]),
    .port_desc       (port_desc[287:240]),
    .port_throttle   (port_throttle[11:10]),
    .xbar_req        (xbar_req[NQ*5 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*5 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[5]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*5 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[5]),
    .xbar_desc       (xbar_desc[287:240]),
    .xbar_credit     (xbar_credit[95:80]),
    .bl_enq_valid    (bl_enq_valid[5]),
    .bl_enq_egress   (bl_enq_egress[23:20]),
    .bl_deq_valid    (bl_deq_valid[5]),
    .bl_deq_egress   (bl_deq_egress[23:20]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[5]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[5]),
    .cfg_rdata       (cfg_rdata[47:40]),
    .scan_en         (scan_en),
    .scan_in         (chain_out[19:16]),
    .scan_out        (chain_out[23:20])
  );

  voq_port u_port6 (
    .clk             (clk),
    .rst_n           (port_rst_n[6]),
    .port_valid      (port_valid[6]),
    .port_ready      (partition_ready[6]),
    .port_desc       (port_desc[335:288]),
    .port_throttle   (port_throttle[13:12]),
    .xbar_req        (xbar_req[NQ*6 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*6 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[6]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*6 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[6]),
    .xbar_desc       (xbar_desc[335:288]),
    .xbar_credit     (xbar_credit[111:96]),
    .bl_enq_valid    (bl_enq_valid[6]),
    .bl_enq_egress   (bl_enq_egress[27:24]),
    .bl_deq_valid    (bl_deq_valid[6]),
    .bl_deq_egress   (bl_deq_egress[27:24]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[6]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[6]),
    .cfg_rdata       (cfg_rdata[55:48]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (chain_out[27:24])
  );

  voq_port u_port7 (
    .clk             (clk),
    .rst_n           (port_rst_n[7]),
    .port_valid      (port_valid[7]),
    .port_ready      (partition_ready[7]),
    .port_desc       (port_desc[383:336]),
    .port_throttle   (port_throttle[15:14]),
    .xbar_req        (xbar_req[NQ*7 +: NQ]),
    .xbar_req_more   (xbar_req_more[NQ*7 +: NQ]),
    .xbar_gnt_valid  (xbar_gnt_valid[7]),
    .xbar_gnt_queue  (xbar_gnt_queue[QB*7 +: QB]),
    .xbar_desc_valid (xbar_desc_valid[7]),
    .xbar_desc       (xbar_desc[383:336]),
    .xbar_credit     (xbar_credit[127:112]),
    .bl_enq_valid    (bl_enq_valid[7]),
    .bl_enq_egress   (bl_enq_egress[31:28]),
    .bl_deq_valid    (bl_deq_valid[7]),
    .bl_deq_egress   (bl_deq_egress[31:28]),
    .bl_level        (bl_level),
    .map_wr_valid    (map_wr_valid),
    .map_wr_word     (map_wr_word),
    .map_wr_mask     (map_wr_mask),
    .map_wr_entry    (map_wr_entry),
    .map_sw_valid    (map_sw_valid),
    .map_sw_word     (map_sw_word),
    .map_sw_mask     (map_sw_mask),
    .map_now         (map_now),
    .cfg_valid       (cfg_valid),
    .cfg_sel         (cfg_sel[7]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[7]),
    .cfg_rdata       (cfg_rdata[63:56]),
    .scan_en         (scan_en),
    .scan_in         (chain_out[27:24]),
    .scan_out        (chain_out[31:28])
  );

endmodule
