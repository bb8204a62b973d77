--timescale 1ns/1ps
rtl/sram_256x128.sv
rtl/sram_2048x39.sv
rtl/sram_256x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x256.sv
tb/unit/sram_tb.sv
