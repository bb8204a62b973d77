source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
open_tree_stage 12_fill ""
set reports $pnr/reports
file mkdir $reports

check_placement -verbose
check_scan_enable 64

# database, DEF and netlist before extraction, which drops the router's patches
hook final
save_stage 13_final
write_def $pnr/hie_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $pnr/hie_final.v

# Timing on extracted wires, with the port budgets read again on them. The
# timer takes the parasitics from the SPEF, once for each corner, so that the
# fast corner does not time on the slow corner's reading.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/hie_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $pnr/hie_final.spef
}
read_port_constraints
set_propagated_clock [all_clocks]

report_checks -path_delay max -corner ss -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_tree $reports/final_clock_tree.rpt
report_design_area > $reports/final_area.rpt
report_cell_usage -verbose > $reports/final_cells.rpt

set summary [open $reports/final_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max -corner ss]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner ss]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min -corner ff]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner ff]]"
puts $summary "hold_wns_ss_ps [format %.1f [sta::worst_slack -min -corner ss]]"
close $summary

hook final_reports
