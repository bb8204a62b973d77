source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports

# the spliced DEF as the final database
read_timing_views
read_physical_views
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

check_placement -verbose
set faults [check_wiring -verbose]
if {$faults > 0} {
    error "eco: $faults wiring faults"
}
set violations [detailed_route -check_only -output_drc $reports/eco_drc.rpt]
if {$violations > 0} {
    error "eco: $violations routing violations"
}

# the base layout is timed the same way for comparison, and saves nothing
hook final
if {$::env(ECO_SAVE)} {
    write_db $eco/13_final.odb
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco/hie_final.v
}

# timing on extracted wires, as at the end of the flow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/hie_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $eco/hie_final.spef
}
read_port_constraints
set_propagated_clock [all_clocks]

# paths into the changed register, and the spares' own paths
set target [get_pins {u_csr.reg_error$_DFF_P_/D}]
report_checks -path_delay max -corner ss -to $target -group_path_count 10 -endpoint_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -corner ff -to $target -group_path_count 10 -endpoint_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_ff.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# worst paths through each net that the change routed again
set paths [open $reports/eco_nets.tsv w]
puts $paths "net\tsetup_ss_ps\thold_ff_ps"
set changed [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $changed]] \n] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        continue
    }
    set slacks {}
    foreach {corner delay} {ss max ff min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $net] 0]
        lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    }
    puts $paths "$name\t[join $slacks \t]"
}
close $changed
close $paths

set summary [open $reports/eco_summary.txt w]
set setup_path [lindex [find_timing_paths -path_delay max -corner ss -to $target] 0]
set hold_path [lindex [find_timing_paths -path_delay min -corner ff -to $target] 0]
puts $summary "reg_error_setup_ss_ps [format %.1f [get_property $setup_path slack]]"
puts $summary "reg_error_hold_ff_ps [format %.1f [get_property $hold_path slack]]"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max -corner ss]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min -corner ff]]"
close $summary
