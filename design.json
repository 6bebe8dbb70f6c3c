{
  "top": "rtr_core",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/cfg_node.sv",
    "rtl/secded_enc.sv",
    "rtl/secded_dec.sv",
    "rtl/in_port_round_robin.sv",
    "rtl/in_port.sv",
    "rtl/route_table.sv",
    "rtl/out_arbiter.sv",
    "rtl/out_port.sv",
    "rtl/bcast_unit.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_bridge.sv",
    "rtl/rtr_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 7.14, "target_ns": 7.14},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rtr_core_tb",
    "files": ["tb/rtr_packet.sv", "tb/rtr_frame.sv", "tb/rtr_ref_model.sv", "tb/rtr_core_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=latency", "+test=qos", "+test=broadcast", "+test=deletion", "+test=two_vc",
                 "+test=errors", "+test=ecc", "+test=regs", "+test=resets", "+test=ring_resets", "+test=random"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rtr_ref_model.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rtr_core.func.sdc"]},
  "goal": {"figure": "bench_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
