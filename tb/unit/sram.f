--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_2048x39.sv
rtl/sram_256x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x256.sv
tb/unit/sram_tb.sv
