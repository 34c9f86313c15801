{
  "top": "vpu",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_clock_mux.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_clock_ctrl.sv",
    "rtl/vpu_sram_tile.sv",
    "rtl/vpu_sram_param.sv",
    "rtl/vpu_sram_wide.sv",
    "rtl/vpu_ring_node.sv",
    "rtl/vpu_config.sv",
    "rtl/vpu_op_ingress.sv",
    "rtl/vpu_sequencer.sv",
    "rtl/vpu_stall_ctrl.sv",
    "rtl/vpu_tile_ingress.sv",
    "rtl/vpu_result_egress.sv",
    "rtl/vpu_ctrl_pipe.sv",
    "rtl/vpu_bank_xbar.sv",
    "rtl/vpu_f19_round.sv",
    "rtl/vpu_fmt_to_f19.sv",
    "rtl/vpu_f19_max.sv",
    "rtl/vpu_f19_recip.sv",
    "rtl/vpu_exp_scale.sv",
    "rtl/vpu_exp_pow2.sv",
    "rtl/vpu_fp32_add.sv",
    "rtl/vpu_dequant.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_requant.sv",
    "rtl/vpu_reduce_tree.sv",
    "rtl/vpu_row_accum.sv",
    "rtl/vpu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vpu_tb",
    "files": ["tb/vpu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=eltwise",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=registers",
      "+test=illegal",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpu_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vpu_func.sdc"]},
  "goal": {"figure": "softmax_fill_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
