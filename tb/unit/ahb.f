--timescale 1ns/1ps
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ahb_slave.sv
rtl/ahb_bridge.sv
rtl/csr_block.sv
rtl/sensor_if.sv
macros/thermal_sensor/thermal_sensor.v
tb/unit/ahb_tb.sv
