# read after constraints/func.sdc in the layout only

# scan_en is left free here so that the shift paths get hold repair, but it
# changes only between shift and capture, ten clk periods apart at the
# 100 MHz shift rate. The same ten clk periods bound it into the AHB and
# sensor domains: constraints/hie.sdc bounds the core into hclk by one hclk
# period and leaves the core into sns_clk to the clocks' edges, and at a core
# period that does not divide 20 ns the nearest edges of clk and sns_clk fall
# a few ps apart.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
set scan_en_bound [expr {10 * [get_property [get_clocks clk] period]}]
set_max_delay $scan_en_bound -from [get_ports scan_en] -to [get_clocks {hclk sns_clk}]
