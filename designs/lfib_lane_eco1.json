{
  "top": "lfib_lane",
  "files": [
    "build/eco1/src/rtl/lfib_pkg.sv",
    "build/eco1/src/rtl/lfib_sram_256x32.sv",
    "build/eco1/src/rtl/lfib_sram_256x64.sv",
    "build/eco1/src/rtl/lfib_sram_256x34.sv",
    "build/eco1/src/rtl/lfib_secded_decode.sv",
    "build/eco1/src/rtl/lfib_clock_gate.sv",
    "build/eco1/src/rtl/lfib_crc_hash.sv",
    "build/eco1/src/rtl/lfib_member_index.sv",
    "build/eco1/src/rtl/lfib_range_check.sv",
    "build/eco1/src/rtl/lfib_write_buffer.sv",
    "build/eco1/src/rtl/lfib_table_clear.sv",
    "build/eco1/src/rtl/lfib_lane.sv"
  ],
  "inc": [],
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
    "top": "lfib_tb",
    "files": [
      "build/eco1/src/rtl/lfib_sync.sv",
      "build/eco1/src/rtl/lfib_secded_encode.sv",
      "build/eco1/src/rtl/lfib_ahb_slave.sv",
      "build/eco1/src/rtl/lfib_command_port.sv",
      "build/eco1/src/rtl/lfib_update_registers.sv",
      "build/eco1/src/rtl/lfib_update_sequencer.sv",
      "build/eco1/src/rtl/lfib_update.sv",
      "build/eco1/src/rtl/lfib_header_stage.sv",
      "build/eco1/src/rtl/lfib_broadcast_stage.sv",
      "build/eco1/src/rtl/lfib_top.sv",
      "build/eco1/src/tb/models/fakeram7_256x32.sv",
      "build/eco1/src/tb/models/fakeram_256x64.sv",
      "build/eco1/src/tb/models/fakeram7_256x34.sv",
      "build/eco1/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco1/src/tb/lfib_tb_pkg.sv",
      "build/eco1/src/tb/lfib_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
    "instance": "dut.u_lane0"
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/lfib_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfib_lane/config.mk",
    "sdc": [
      "constraints/lfib_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}