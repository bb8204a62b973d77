# read after constraints/func.sdc in the layout only

# scan_en is left free here so that the shift paths get hold repair, but it
# changes only between shift and capture, ten clk periods apart at the
# 100 MHz shift rate
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
