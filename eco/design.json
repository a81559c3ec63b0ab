{
  "top": "pb_top",
  "files": [
    "build/eco/rtl/common/pb_pkg.sv",
    "build/eco/rtl/common/pb_clock_gate.sv",
    "build/eco/rtl/common/pb_reset_sync.sv",
    "build/eco/rtl/common/pb_rf_64x64.sv",
    "build/eco/rtl/common/pb_sram_256x128.sv",
    "build/eco/rtl/common/pb_sram_256x32.sv",
    "build/eco/rtl/group/pb_bank.sv",
    "build/eco/rtl/group/pb_collision_fifo.sv",
    "build/eco/rtl/group/pb_group.sv",
    "build/eco/rtl/group/pb_group_scheduler.sv",
    "build/eco/rtl/group/pb_read_queue.sv",
    "build/eco/rtl/group/pb_read_return.sv",
    "build/eco/rtl/group/pb_secded_corrector.sv",
    "build/eco/rtl/group/pb_secded_encoder.sv",
    "build/eco/rtl/group/pb_secded_syndrome.sv",
    "build/eco/rtl/group/pb_write_stage.sv",
    "build/eco/rtl/reorder/pb_reorder.sv",
    "build/eco/rtl/reorder/pb_reorder_dispatch.sv",
    "build/eco/rtl/reorder/pb_reorder_egress.sv",
    "build/eco/rtl/reorder/pb_reorder_freed.sv",
    "build/eco/rtl/reorder/pb_reorder_hash.sv",
    "build/eco/rtl/reorder/pb_reorder_head_select.sv",
    "build/eco/rtl/reorder/pb_reorder_intake.sv",
    "build/eco/rtl/reorder/pb_reorder_levels.sv",
    "build/eco/rtl/reorder/pb_reorder_return_buffer.sv",
    "build/eco/rtl/reorder/pb_reorder_slots.sv",
    "build/eco/rtl/reorder/pb_reorder_tracker.sv",
    "build/eco/rtl/top/pb_axi_slave.sv",
    "build/eco/rtl/top/pb_clock_divider.sv",
    "build/eco/rtl/top/pb_commit_control.sv",
    "build/eco/rtl/top/pb_credit_arbiter.sv",
    "build/eco/rtl/top/pb_gauss_jordan.sv",
    "build/eco/rtl/top/pb_hash.sv",
    "build/eco/rtl/top/pb_ingress_lane.sv",
    "build/eco/rtl/top/pb_register_block.sv",
    "build/eco/rtl/top/pb_spine_register.sv",
    "build/eco/rtl/top/pb_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "pb_tb",
    "files": [
      "build/eco/tb/pb_ref_model.sv",
      "build/eco/tb/pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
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
  "model": "build/eco/tb/pb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "pb_group",
    "pb_reorder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
