{
  "top": "vxu_lane",
  "files": [
    "rtl/vxu_alu.v",
    "rtl/vxu_clock_gate.v",
    "rtl/vxu_lane.v",
    "rtl/vxu_lane_load_buffer.v",
    "rtl/vxu_lane_pipe.v",
    "rtl/vxu_lane_reorder.v",
    "rtl/vxu_lane_scoreboard.v",
    "rtl/vxu_lane_select.v",
    "rtl/vxu_mul.v",
    "rtl/vxu_rf64.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vxu_tb",
    "files": [
      "rtl/vxu.v",
      "rtl/vxu_axi_regs.v",
      "rtl/vxu_completion_merge.v",
      "rtl/vxu_dispatch_buffer.v",
      "rtl/vxu_load_path.v",
      "rtl/vxu_mask_unit.v",
      "rtl/vxu_port_block.v",
      "rtl/vxu_read_ahead.v",
      "rtl/vxu_reset_pipeline.v",
      "rtl/vxu_reset_sync.v",
      "rtl/vxu_rf128.v",
      "rtl/vxu_steering.v",
      "rtl/vxu_store_path.v",
      "model/vxu_model_pkg.sv",
      "tb/vxu_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=mask_bound +period_ns=1.0",
      "+test=reset_core +period_ns=1.0",
      "+test=reset_axi +period_ns=1.0",
      "+test=backpressure +period_ns=1.0",
      "+test=dr1_load_bypass +period_ns=1.0",
      "+test=dr2_wakeup +period_ns=1.0",
      "+test=dr3_bypass +period_ns=1.0",
      "+test=axi +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=queue_fill +period_ns=1.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vxu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
