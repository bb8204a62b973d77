source [file join [file dirname [info script]] views_libs.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

# The layout as sign-off reads it, from the final DEF into the open timer.
# Each port budget counts from the register nearest the mean clock arrival,
# and many registers lie within a few femtoseconds of it. A session that
# reads the layout otherwise can pick another of them, whose early and late
# arrivals differ by up to 1.4 ps (TT, second whole run).
read_corner_libraries $corner
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $views/hie_$corner.spef] 1]
read_spef $views/hie_$corner.spef
sta::set_path_divider /

# The committed constraints with the tree built, written as plain commands
# and numbers. The timer stops the clock at a clock gate whose test enable is
# held at 1, so in the shift mode the budgets would count from the ungated
# registers alone, where sign-off times the clock through the gates. The
# constants are therefore applied once the budgets have their registers.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set constants {}
if {$mode eq "shift"} {
    rename set_case_analysis set_case_analysis_now
    proc set_case_analysis {value objects} {
        lappend ::constants [list $value $objects]
    }
}
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
    rename set_case_analysis {}
    rename set_case_analysis_now set_case_analysis
    foreach constant $constants {
        set_case_analysis {*}$constant
    }
    puts "views: [llength $constants] case analysis commands applied after the port budgets"
}
set_propagated_clock [all_clocks]
write_sdc -digits 6 $views/hie_${mode}_$corner.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
