source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
open_tree_stage 10_grt -global_routing
file mkdir $pnr/reports

# signals on M2 to M7 with M1 for pin access; the grid owns M8 and M9
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $pnr/reports/route_drc.rpt -verbose 1

# repair on extracted wires, routing again what the repair changed
# The hold margin keeps sign-off's FF hold above release 1.0's +8.3 ps. At 5
# ps the layout's own extraction left the port input paths at +5.3 ps.
set route_setup_margin 5
set route_hold_margin 12
set route_extract_args [list -ext_model_file $platform/rcx_patterns.rules]
hook detail_route_repair

# The closing checks time on placement estimates, because routing drops the
# global routes and an extraction here would drop the router's patches.
estimate_parasitics -placement

hook detail_route
save_stage 11_route
