source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_libs.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

read_corner_libraries $corner
read_db $pnr/13_final.odb
hook views
read_spef $views/hie_$corner.spef

# The committed constraints as sign-off reads them, with the tree built, so
# that each port budget takes its reference register at this corner. The
# file written holds them as plain commands and numbers.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $views/hie_${mode}_$corner.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
