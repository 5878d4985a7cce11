{
  "top": "tau_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/gate_enable.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/crossing_control.sv",
    "rtl/register_port.sv",
    "rtl/track_input.sv",
    "rtl/track_store.sv",
    "rtl/seed_list.sv",
    "rtl/cone_lane.sv",
    "rtl/vertex_arbiter.sv",
    "rtl/output_sorter.sv",
    "rtl/map_sram.sv",
    "rtl/map_channel.sv",
    "rtl/neutral_gather.sv",
    "rtl/tau_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.998, "target_ns": 0.998},
    {"port": "reg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tau_slice_tb",
    "files": ["tb/tau_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pileup",
      "+test=empty",
      "+test=override",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=registers",
      "+test=maps",
      "+test=gather_worst",
      "+test=edges",
      "+test=random",
      "+test=map_channels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_slice_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tau_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
