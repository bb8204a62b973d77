set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, and the sensor's three views carry the same
# datasheet figures, so these macros take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */thermal_sensor}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */thermal_sensor}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set sensor [at_mean_arrival sns_clk]

proc port_budget {reference delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay [get_ports $inputs]
        set_input_delay {*}$reference -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay [get_ports $outputs]
        set_output_delay {*}$reference -min 0 [get_ports $outputs]
    }
}

# commands and responses, west edge
port_budget $core 450 {cmd_valid cmd_first cmd_last cmd_hdr* cmd_data* rsp_ready} {cmd_ready rsp_valid rsp_data*}

# probe requests and record returns, east edge
port_budget $core 400 {prb_ready} {prb_valid prb_data*}
port_budget $core 500 {rec_valid rec_last rec_data* rec_id* rec_addr* rec_len*} {rec_ready}

# spill and fill streams, east edge
port_budget $core 500 {spl_ready} {spl_valid spl_first spl_last spl_data*}
port_budget $core 500 {fil_valid fil_first fil_last fil_data*} {fil_ready}

# through-bus, south in and north out
port_budget $core 550 {tbus_in*} {tbus_out*}

# AHB-Lite, north edge
port_budget $bus 1600 {ahb_sel ahb_ready ahb_write ahb_addr* ahb_trans* ahb_size* ahb_burst* ahb_prot* ahb_wdata*} {ahb_readyout ahb_resp ahb_irq ahb_rdata*}

# reset pins change at any time, and their bounds under crossings ignore the
# capture flop's clock latency, so their delays count from the clock edge
# itself and not from a register's arrival
port_budget {-clock clk} 400 {rst_n} {}
port_budget {-clock hclk} 400 {hresetn} {}
port_budget {-clock sns_clk} 400 {sns_rst_n} {}

# scan: the last two chains shift on hclk and sns_clk, all others on clk
set chains [llength [get_ports {scan_in[*]}]]
set core_chains [expr {$chains - 2}]
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
}
port_budget $core 400 [concat scan_en $scan_in] $scan_out
port_budget $bus 400 "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"
port_budget $sensor 400 "scan_in\[[expr {$chains - 1}]\]" "scan_out\[[expr {$chains - 1}]\]"

# crossings
set clk_period [get_property [get_clocks clk] period]
set hclk_period [get_property [get_clocks hclk] period]
set sns_clk_period [get_property [get_clocks sns_clk] period]

# the core and AHB domains meet in the bridge's request and acknowledge levels
# and in the interrupt, each behind a two-flop synchronizer, and in data held
# stable while the synchronized level is seen; one period of the capturing
# clock bounds them
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# the sensor and AHB domains meet in the code and trim toggles and their held data,
# bounded in the same way
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks sns_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks sns_clk] -to [get_clocks hclk]
set_max_delay $sns_clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sns_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sns_clk]

# Reset pins are asynchronous and reach only the first flop of their domain's
# reset_sync, which resolves a change near the edge. One period of that clock
# bounds each pin, and hold is cut because a hold check against the clock tree
# protects nothing there and only made the layout add delay cells.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
set_max_delay $sns_clk_period -ignore_clock_latency -from [get_ports sns_rst_n]
set_false_path -hold -from [get_ports sns_rst_n]
