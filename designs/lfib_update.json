{
  "top": "lfib_update",
  "files": [
    "rtl/lfib_pkg.sv",
    "rtl/lfib_sram_256x32.sv",
    "rtl/lfib_sram_256x64.sv",
    "rtl/lfib_sram_256x34.sv",
    "rtl/lfib_secded_decode.sv",
    "rtl/lfib_clock_gate.sv",
    "rtl/lfib_sync.sv",
    "rtl/lfib_secded_encode.sv",
    "rtl/lfib_ahb_slave.sv",
    "rtl/lfib_command_port.sv",
    "rtl/lfib_update_registers.sv",
    "rtl/lfib_update_sequencer.sv",
    "rtl/lfib_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lfib_tb",
    "files": [
      "rtl/lfib_crc_hash.sv",
      "rtl/lfib_member_index.sv",
      "rtl/lfib_range_check.sv",
      "rtl/lfib_write_buffer.sv",
      "rtl/lfib_table_clear.sv",
      "rtl/lfib_lane.sv",
      "rtl/lfib_header_stage.sv",
      "rtl/lfib_broadcast_stage.sv",
      "rtl/lfib_top.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/lfib_tb_pkg.sv",
      "tb/lfib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=forwarding",
      "+test=secded",
      "+test=replace",
      "+test=corners",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=fabric_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=staging"
    ],
    "instance": "dut.u_update"
  },
  "spec": "doc/specification.rst",
  "model": "model/lfib_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfib_update/config.mk",
    "sdc": [
      "constraints/lfib_update.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}