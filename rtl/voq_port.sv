// Port partition: intake, path select, VOQ store and dequeue of one ingress port.
module voq_port
  import voq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // port parser
  input  logic                         port_valid,
  output logic                         port_ready,
  input  logic [DESC_BITS-1:0]         port_desc,
  output logic [1:0]                   port_throttle,

  // crossbar
  output logic [NUM_QUEUES-1:0]        xbar_req,
  output logic [NUM_QUEUES-1:0]        xbar_req_more,
  input  logic                         xbar_gnt_valid,
  input  logic [QUEUE_BITS-1:0]        xbar_gnt_queue,
  output logic                         xbar_desc_valid,
  output logic [DESC_BITS-1:0]         xbar_desc,
  input  logic [NUM_EGRESS-1:0]        xbar_credit,

  // backlog events and levels
  output logic                         bl_enq_valid,
  output logic [EGRESS_BITS-1:0]       bl_enq_egress,
  output logic                         bl_deq_valid,
  output logic [EGRESS_BITS-1:0]       bl_deq_egress,
  input  logic [2*NUM_EGRESS-1:0]      bl_level,

  // map writes
  input  logic                         map_wr_valid,
  input  logic [MAP_WORD_BITS-1:0]     map_wr_word,
  input  logic [7:0]                   map_wr_mask,
  input  logic [ENTRY_BITS-1:0]        map_wr_entry,
  input  logic                         map_sw_valid,
  input  logic [MAP_WORD_BITS-1:0]     map_sw_word,
  input  logic [7:0]                   map_sw_mask,
  input  logic [TIME_BITS-1:0]         map_now,

  // configuration
  input  logic                         cfg_valid,
  input  logic                         cfg_sel,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_rvalid,
  output logic [7:0]                   cfg_rdata,

  // scan, stitched in layout
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                   scan_out
);

  assign scan_out = '0;

  // CONFIGURATION
  logic                       route_request;
  logic                       route_slot;
  logic                       route_slot_write;
  logic [ROUTE_ADDR_BITS-1:0] route_slot_address;
  logic [ROUTE_BITS-1:0]      route_slot_wdata;
  logic [ROUTE_BITS-1:0]      route_rdata;
  logic                       ctrl_enable;
  logic [PEND_BITS-1:0]       pend_limit;
  logic [AGE_BITS-1:0]        age_limit;
  logic [NUM_EGRESS-1:0]      credit_load;
  logic [CREDIT_BITS-1:0]     credit_load_value;
  logic [NUM_EGRESS*CREDIT_BITS-1:0] credit_count;
  logic [NUM_EGRESS-1:0]      credit_loaded;
  logic                       drop_event;
  logic                       void_event;
  logic [FREE_BITS-1:0]       free_count;

  port_config u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_sel            (cfg_sel),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .route_request      (route_request),
    .route_slot         (route_slot),
    .route_slot_write   (route_slot_write),
    .route_slot_address (route_slot_address),
    .route_slot_wdata   (route_slot_wdata),
    .route_rdata        (route_rdata),
    .ctrl_enable        (ctrl_enable),
    .pend_limit         (pend_limit),
    .age_limit          (age_limit),
    .credit_load        (credit_load),
    .credit_load_value  (credit_load_value),
    .drop_event         (drop_event),
    .void_event         (void_event),
    .free_count         (free_count),
    .credit_count       (credit_count),
    .credit_loaded      (credit_loaded)
  );

  // INTAKE AND ROUTE LOOKUP
  logic                  slot_released;
  logic                  lookup_valid;
  logic [GROUP_BITS-1:0] lookup_group;
  logic                  select_valid;
  logic [DESC_BITS-1:0]  select_desc;

  port_intake u_intake (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .port_valid         (port_valid),
    .port_ready         (port_ready),
    .port_desc          (port_desc),
    .ctrl_enable        (ctrl_enable),
    .route_request      (route_request),
    .drop_event         (drop_event),
    .slot_released      (slot_released),
    .route_slot         (route_slot),
    .route_slot_write   (route_slot_write),
    .route_slot_address (route_slot_address),
    .route_slot_wdata   (route_slot_wdata),
    .route_rdata        (route_rdata),
    .lookup_valid       (lookup_valid),
    .lookup_group       (lookup_group),
    .select_valid       (select_valid),
    .select_desc        (select_desc)
  );

  // CONGESTION MAP
  logic [NUM_PATHS*ENTRY_BITS-1:0] map_entries;
  logic [TIME_BITS-1:0]            now;

  port_map_store u_map_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .map_wr_valid   (map_wr_valid),
    .map_wr_word    (map_wr_word),
    .map_wr_mask    (map_wr_mask),
    .map_wr_entry   (map_wr_entry),
    .map_sw_valid   (map_sw_valid),
    .map_sw_word    (map_sw_word),
    .map_sw_mask    (map_sw_mask),
    .map_now        (map_now),
    .lookup_valid   (lookup_valid),
    .lookup_group   (lookup_group),
    .select_entries (map_entries),
    .select_now     (now)
  );

  // PENDING COUNTS AND EGRESS LEVELS
  logic [NUM_EGRESS-1:0]  choose;
  logic                   read_valid;
  logic [QUEUE_BITS-1:0]  read_queue;
  logic [NUM_EGRESS-1:0]  egress_at_least_1;
  logic [NUM_EGRESS-1:0]  egress_at_least_2;

  port_pending u_pending (
    .clk               (clk),
    .rst_n             (rst_n),
    .bl_level          (bl_level),
    .pend_limit        (pend_limit),
    .choose            (choose),
    .release_valid     (read_valid),
    .release_egress    (read_queue[EGRESS_BITS-1:0]),
    .egress_at_least_1 (egress_at_least_1),
    .egress_at_least_2 (egress_at_least_2)
  );

  // PATH SELECT
  logic                  enqueue_valid;
  logic [QUEUE_BITS-1:0] enqueue_queue;

  port_path_select u_path_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .select_valid      (select_valid),
    .select_class      (select_desc[CLASS_MSB:CLASS_LSB]),
    .route_entry       (route_rdata),
    .map_entries       (map_entries),
    .now               (now),
    .age_limit         (age_limit),
    .egress_at_least_1 (egress_at_least_1),
    .egress_at_least_2 (egress_at_least_2),
    .choose            (choose),
    .drop_event        (drop_event),
    .port_throttle     (port_throttle),
    .enqueue_valid     (enqueue_valid),
    .enqueue_queue     (enqueue_queue)
  );

  // VOQ MANAGER
  logic [DESC_BITS-1:0] read_desc;

  port_voq_manager u_voq_manager (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enqueue_valid (enqueue_valid),
    .enqueue_queue (enqueue_queue),
    .select_desc   (select_desc),
    .bl_enq_valid  (bl_enq_valid),
    .bl_enq_egress (bl_enq_egress),
    .read_valid    (read_valid),
    .read_queue    (read_queue),
    .read_desc     (read_desc),
    .slot_released (slot_released),
    .free_count    (free_count)
  );

  // DEQUEUE
  port_dequeue u_dequeue (
    .clk               (clk),
    .rst_n             (rst_n),
    .xbar_req          (xbar_req),
    .xbar_req_more     (xbar_req_more),
    .xbar_gnt_valid    (xbar_gnt_valid),
    .xbar_gnt_queue    (xbar_gnt_queue),
    .xbar_desc_valid   (xbar_desc_valid),
    .xbar_desc         (xbar_desc),
    .xbar_credit       (xbar_credit),
    .bl_deq_valid      (bl_deq_valid),
    .bl_deq_egress     (bl_deq_egress),
    .enqueue_valid     (enqueue_valid),
    .enqueue_queue     (enqueue_queue),
    .read_valid        (read_valid),
    .read_queue        (read_queue),
    .read_desc         (read_desc),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .credit_count      (credit_count),
    .credit_loaded     (credit_loaded),
    .void_event        (void_event)
  );

endmodule
