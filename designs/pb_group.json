{
  "top": "pb_group",
  "files": [
    "rtl/common/pb_pkg.sv",
    "rtl/common/pb_clock_gate.sv",
    "rtl/common/pb_sram_256x128.sv",
    "rtl/common/pb_sram_256x32.sv",
    "rtl/group/pb_bank.sv",
    "rtl/group/pb_collision_fifo.sv",
    "rtl/group/pb_group.sv",
    "rtl/group/pb_group_scheduler.sv",
    "rtl/group/pb_read_queue.sv",
    "rtl/group/pb_read_return.sv",
    "rtl/group/pb_secded_corrector.sv",
    "rtl/group/pb_secded_encoder.sv",
    "rtl/group/pb_secded_syndrome.sv",
    "rtl/group/pb_write_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pb_tb",
    "files": [
      "rtl/common/pb_reset_sync.sv",
      "rtl/common/pb_rf_64x64.sv",
      "rtl/reorder/pb_reorder.sv",
      "rtl/reorder/pb_reorder_dispatch.sv",
      "rtl/reorder/pb_reorder_egress.sv",
      "rtl/reorder/pb_reorder_freed.sv",
      "rtl/reorder/pb_reorder_hash.sv",
      "rtl/reorder/pb_reorder_head_select.sv",
      "rtl/reorder/pb_reorder_intake.sv",
      "rtl/reorder/pb_reorder_levels.sv",
      "rtl/reorder/pb_reorder_return_buffer.sv",
      "rtl/reorder/pb_reorder_slots.sv",
      "rtl/reorder/pb_reorder_tracker.sv",
      "rtl/top/pb_axi_slave.sv",
      "rtl/top/pb_clock_divider.sv",
      "rtl/top/pb_commit_control.sv",
      "rtl/top/pb_credit_arbiter.sv",
      "rtl/top/pb_gauss_jordan.sv",
      "rtl/top/pb_hash.sv",
      "rtl/top/pb_ingress_lane.sv",
      "rtl/top/pb_register_block.sv",
      "rtl/top/pb_spine_register.sv",
      "rtl/top/pb_top.sv",
      "tb/pb_ref_model.sv",
      "tb/pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=raw",
      "+test=same_group",
      "+test=egress",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=registers",
      "+test=commit",
      "+test=ecc +status_ecc",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pb_group.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
