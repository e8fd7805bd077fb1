{
  "top": "solstice_voq",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/age_sweep.sv",
    "rtl/ahb_slave.sv",
    "rtl/backlog_sum.sv",
    "rtl/candidate_table.sv",
    "rtl/clock_gate.sv",
    "rtl/config_master.sv",
    "rtl/link_intake.sv",
    "rtl/map_bank.sv",
    "rtl/map_time.sv",
    "rtl/msg_combine.sv",
    "rtl/port_config.sv",
    "rtl/port_dequeue.sv",
    "rtl/port_free_slots.sv",
    "rtl/port_intake.sv",
    "rtl/port_map_store.sv",
    "rtl/port_path_select.sv",
    "rtl/port_pending.sv",
    "rtl/port_voq_manager.sv",
    "rtl/reset_distribution.sv",
    "rtl/reset_sync.sv",
    "rtl/route_table_ram.sv",
    "rtl/solstice_voq.sv",
    "rtl/top_registers.sv",
    "rtl/upstream_forward.sv",
    "rtl/voq_bank.sv",
    "rtl/voq_port.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "solstice_voq_tb",
    "files": [
      "tb/solstice_voq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=route", "+test=messages", "+test=reset", "+test=ahb_init", "+test=cases"]
  },
  "spec": "doc/spec.rst",
  "model": "model/solstice_voq.py",
  "macros": ["voq_port", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/solstice_voq/config.mk", "sdc": ["flow/constraints/solstice_voq.sdc"]},
  "goal": {"figure": "bench_desc_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
