{
  "top": "eps_part",
  "files": [
    "rtl/eps_pkg.sv",
    "rtl/eps_clock_gate.sv",
    "rtl/eps_kernel_ram.sv",
    "rtl/eps_lane.sv",
    "rtl/eps_residual.sv",
    "rtl/eps_output.sv",
    "rtl/eps_part_cfg.sv",
    "rtl/eps_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eps_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/eps_sync.sv",
      "rtl/eps_reset_sync.sv",
      "rtl/eps_overlap.sv",
      "rtl/eps_phase_init.sv",
      "rtl/eps_start.sv",
      "rtl/eps_ring_node.sv",
      "rtl/eps_cfg_xfer.sv",
      "rtl/eps_mbist.sv",
      "rtl/eps_tap.sv",
      "rtl/eps_dac_out.sv",
      "rtl/riomar_eps.sv",
      "model/eps_model.sv",
      "tb/eps_tb_if.sv",
      "tb/eps_tb_pkg.sv",
      "tb/eps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/kernel_taps6.memh",
      "tests/cases/kernel_taps7.memh",
      "tests/cases/kernel_taps8.memh"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=tail_stop",
      "+test=commit",
      "+test=resets",
      "+test=mbist",
      "+test=arming",
      "+test=reload",
      "+test=reset_start"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/eps_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eps_part/config.mk",
    "sdc": [
      "constraints/eps_part_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
