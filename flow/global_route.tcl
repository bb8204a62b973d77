source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
open_tree_stage 9_repair ""
file mkdir $pnr/reports

# signals stay on M2 to M7, M1 only for pin access; clock nets on M4 and up
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $pnr/reports/congestion_route.rpt
estimate_parasitics -global_routing
read_port_constraints
set_propagated_clock [all_clocks]

# Repair on routed estimates, then legalize and reroute what moved. The
# repair stopped at -25 ps, where 1% of the period was worth 2.7% of area to
# it, and the core is little over half full, so area is priced lower here.
set hold_margin 10
hook global_route_options
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

hook global_route
save_stage 10_grt
