{
  "top": "hie",
  "files": [
    "rtl/hie_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x256.sv",
    "rtl/first_set.sv",
    "rtl/round_robin.sv",
    "rtl/input_skid.sv",
    "rtl/output_skid.sv",
    "rtl/cmd_ingest.sv",
    "rtl/hash_crc64.sv",
    "rtl/hash_fields.sv",
    "rtl/order_tracker.sv",
    "rtl/bank_unit.sv",
    "rtl/pool_unit.sv",
    "rtl/key_buffer.sv",
    "rtl/key_compare.sv",
    "rtl/probe_port.sv",
    "rtl/record_port.sv",
    "rtl/response_port.sv",
    "rtl/spill_engine.sv",
    "rtl/ahb_slave.sv",
    "rtl/ahb_bridge.sv",
    "rtl/csr_block.sv",
    "rtl/sensor_if.sv",
    "rtl/through_bus.sv",
    "rtl/hie.sv",
    "macros/thermal_sensor/thermal_sensor_stub.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "sns_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "sns_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hie_tb",
    "files": [
      "tb/hie_tb_pkg.sv",
      "tb/hie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_side",
      "+test=chains",
      "+test=spill",
      "+test=pool",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tracker",
      "+test=registers",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hie_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/floorplan.toml",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Principles of organization of the input/output system of a parallel dataflow computing system",
      "Methods and approaches to improving the reliability of a parallel dataflow computing system"
    ]
  }
}
