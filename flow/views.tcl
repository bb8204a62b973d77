source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_libs.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

read_corner_libraries $corner
read_db $pnr/13_final.odb
hook views
read_spef $views/hie_$corner.spef

# The model's own copy of the constraints has no driving cells, which would
# otherwise be counted into every arc. The model is of the functional mode,
# so scan_en is held low as sign-off holds it there.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
write_timing_model -library_name hie_$corner -cell_name hie $views/hie_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the abstract and the netlist with fill, taps and supplies do not depend on
# the corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/hie.lef
    write_verilog -include_pwr_gnd $views/hie_physical.v
}
