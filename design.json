{
  "top": "ogd",
  "files": [
    "rtl/ogd_sync.sv",
    "rtl/ogd_reset_sync.sv",
    "rtl/ogd_clock_gate.sv",
    "rtl/ogd_sram_256x64.sv",
    "rtl/ogd_axis_skid.sv",
    "rtl/ogd_bin_decoder.sv",
    "rtl/ogd_context.sv",
    "rtl/ogd_occupancy_map.sv",
    "rtl/ogd_child_gen.sv",
    "rtl/ogd_lane_input.sv",
    "rtl/ogd_lane_ctrl.sv",
    "rtl/ogd_lane.sv",
    "rtl/ogd_dispatch.sv",
    "rtl/ogd_point_merge.sv",
    "rtl/ogd_regs.sv",
    "rtl/ogd_reg_bridge.sv",
    "rtl/ogd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.30, "target_ns": 1.30},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ogd_tb",
    "files": ["tb/ogd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unequal",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=subtrees",
      "+test=full_level",
      "+test=deep",
      "+test=dense"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ogd_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_nodes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
