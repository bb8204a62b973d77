--timescale 1ns/1ps
rtl/hie_pkg.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_2048x39.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_2048x39.sv
rtl/first_set.sv
rtl/round_robin.sv
rtl/output_skid.sv
rtl/input_skid.sv
rtl/bank_unit.sv
rtl/pool_unit.sv
rtl/probe_port.sv
rtl/key_buffer.sv
rtl/sram_256x256.sv
tb/models/fakeram7_256x256.sv
rtl/key_compare.sv
rtl/record_port.sv
rtl/order_tracker.sv
tb/unit/record_side_tb.sv
