--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/models/fakeram_256x128.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x256.sv
rtl/hie_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/sram_256x128.sv
rtl/sram_2048x39.sv
rtl/sram_256x256.sv
rtl/first_set.sv
rtl/round_robin.sv
rtl/input_skid.sv
rtl/output_skid.sv
rtl/cmd_ingest.sv
rtl/hash_crc64.sv
rtl/hash_fields.sv
rtl/order_tracker.sv
rtl/bank_unit.sv
rtl/pool_unit.sv
rtl/key_buffer.sv
rtl/key_compare.sv
rtl/probe_port.sv
rtl/record_port.sv
rtl/response_port.sv
rtl/spill_engine.sv
rtl/ahb_slave.sv
rtl/ahb_bridge.sv
rtl/csr_block.sv
rtl/sensor_if.sv
rtl/through_bus.sv
rtl/hie.sv
macros/thermal_sensor/thermal_sensor_stub.v
tb/unit/relocate_tb.sv
