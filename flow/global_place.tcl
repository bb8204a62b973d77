source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan
check_setup -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

hook global_place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 4_gpl
