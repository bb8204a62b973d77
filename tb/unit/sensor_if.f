--timescale 1ns/1ps
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sensor_if.sv
macros/thermal_sensor/thermal_sensor.v
tb/unit/sensor_if_tb.sv
