source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan
check_setup -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Placement keeps the netlist as it is. Its own repair passes buffer on a
# placement that is still moving, and in release 1.0 they left 13,583 of
# their 19,070 cells in the final netlist; the repair after placement adds
# what the final placement needs.
hook global_place
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

save_stage 4_gpl
