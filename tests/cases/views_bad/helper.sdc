create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports cmd_valid]
set_input_delay -clock clk -max [expr {450 + 438}] [get_ports cmd_first]
