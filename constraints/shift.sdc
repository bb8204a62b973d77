create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name sns_clk -period 10000 [get_ports sns_clk]

# the chains shift with scan_en held high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hie.sdc]
