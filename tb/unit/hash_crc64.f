--timescale 1ns/1ps
rtl/hash_crc64.sv
tb/unit/hash_crc64_tb.sv
