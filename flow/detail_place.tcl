source [file join [file dirname [info script]] common.tcl]
open_stage 6_resize

# legalize, then mend what legalization cost the late paths
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

hook detail_place
save_stage 7_dpl
write_def $pnr/hie_placed.def
write_verilog -remove_cells {TAPCELL*} $pnr/hie_placed.v
