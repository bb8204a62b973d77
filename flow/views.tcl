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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The reset pins are bounded by one period with the clock latency left out,
# an exception that the model drops. The synchronizer flop that each pin
# reaches gets an ideal clock of zero latency instead, so that the model's
# setup arc from the pin is the path to that flop plus its setup time, with
# no credit from the clock tree.
foreach port {rst_n hresetn sns_rst_n} {
    set flops [get_cells -of_objects [get_fanout -from [get_ports $port] -endpoints_only]]
    if {[llength $flops] != 1} {
        error "$port reaches [llength $flops] registers, not its synchronizer alone"
    }
    set_clock_latency 0 [get_pins -of_objects $flops -filter "is_clock == 1"]
}

write_timing_model -library_name hie_$corner -cell_name hie $views/hie_$corner.lib

# the abstract and the netlist with fill, taps and supplies do not depend on
# the corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/hie.lef
    write_verilog -include_pwr_gnd $views/hie_physical.v
}
