source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# this corner's libraries alone, so that no other corner's delays leak into
# the model
set kit [string toupper $corner]
foreach vt $::env(PNR_VT) {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$release
    }
}
foreach ram $rams {
    read_liberty $platform/lib/NLDM/$ram.lib
}
read_liberty $::env(SENSOR_LIB_$kit)
read_db $pnr/13_final.odb
set view_extract_options {}
hook views

# The view's own copy of the constraints has no driving cells, which would
# otherwise be counted into every arc of the model. The model is of the
# functional mode, so scan_en is held low as sign-off holds it there.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$view_extract_options
write_spef $views/hie_$corner.spef
read_spef $views/hie_$corner.spef
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

write_timing_model -library_name hie_$corner -cell_name hie $views/hie_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/hie.lef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
