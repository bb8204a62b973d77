source [file join [file dirname [info script]] common.tcl]
open_stage 7_dpl
set reports $pnr/reports
file mkdir $reports
estimate_parasitics -placement

# setup at SS, hold at FF, clocks still ideal
report_checks -path_delay max -corner ss -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/hold_ff.rpt
report_checks -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

set summary [open $reports/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max -corner ss]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner ss]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min -corner ff]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner ff]]"
close $summary

report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt

# trial global route for the congestion map, not kept
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

hook report
