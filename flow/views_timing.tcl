source [file join [file dirname [info script]] views_libs.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set work $::env(VIEW_CHECK_DIR)
file mkdir $work

# the hand-off netlist, parasitics and plain constraints, with nothing else
read_corner_libraries $corner
read_verilog $::env(VIEW_NETLIST)
link_design hie
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# The timer stops the clock at a clock gate whose test enable is held at 1,
# which leaves every register behind the gates untimed in the shift mode.
# There the constant moves from the port to the scan flops' own SE pins, so
# that the gates pass the clock as sign-off has them do.
set constraints [open $::env(VIEW_SDC)]
set held [regexp -line {^set_case_analysis 1 \[get_ports \{scan_en\}\]$} [read $constraints]]
close $constraints
if {$held} {
    unset_case_analysis [get_ports scan_en]
    set flops [get_cells -filter "ref_name =~ SDF*" *]
    set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    puts "views: scan_en held at 1 on the SE pins of [llength $flops] scan flops instead of the port"

    # the gates' own test enables then reach their gating checks from the
    # port, which sign-off, with the port held, does not time
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    set_false_path -through [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    puts "views: paths through the SE pins of [llength $gates] clock gates left out"
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# endpoints that the timer leaves without a check
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set untimed 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} [sta::redirect_string_end] -> untimed

set figures [open $work/slack_${mode}_$corner.tsv w]
puts $figures "mode\tcorner\tsetup\thold\tuntimed"
puts $figures [format "%s\t%s\t%.3f\t%.3f\t%d" $mode $corner $setup $hold $untimed]
close $figures
report_checks -path_delay max -digits 1 > $work/setup_${mode}_$corner.rpt
report_checks -path_delay min -digits 1 > $work/hold_${mode}_$corner.rpt

# each port's worst setup and hold slack, and its budget at this corner
# counted from the clock port
if {[info exists ::env(VIEW_PORT_TABLE)] && $::env(VIEW_PORT_TABLE) ne ""} {
    source [file join [file dirname [info script]] views_ports.tcl]
    write_port_table $::env(VIEW_PORT_TABLE) [read_port_delays $::env(VIEW_SDC)]
}
