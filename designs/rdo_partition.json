{
  "top": "rdo_partition",
  "files": [
    "rtl/rdo_pkg.sv",
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_column_lane.sv",
    "rtl/rdo_latency_buffer.sv",
    "rtl/rdo_mbist.sv",
    "rtl/rdo_partition.sv",
    "rtl/rdo_partition_regs.sv",
    "rtl/rdo_reset_sync.sv",
    "rtl/rdo_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdo_tb",
    "files": [
      "rtl/rdo_apb_bridge.sv",
      "rtl/rdo_derandomizer.sv",
      "rtl/rdo_event_buffer.sv",
      "rtl/rdo_event_packer.sv",
      "rtl/rdo_fast_command.sv",
      "rtl/rdo_hit_scanner.sv",
      "rtl/rdo_scan_clocks.sv",
      "rtl/rdo_sram_256x48.sv",
      "rtl/rdo_sync.sv",
      "rtl/rdo_revision_bit.sv",
      "rtl/rdo_top.sv",
      "rtl/rdo_top_regs.sv",
      "rtl/rdo_trigger.sv",
      "model/rdo_model_pkg.sv",
      "tb/rdo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=latency",
      "+test=burst",
      "+test=sizes",
      "+test=stalls",
      "+test=commands",
      "+test=mbist +mbist_flip=6:1,18,-,5",
      "+test=ecc",
      "+test=pixels",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdo_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdo_partition/config.mk",
    "sdc": [
      "constraints/rdo_partition.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
