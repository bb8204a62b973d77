# settings
set start_time [clock seconds]
set out $::env(SPEED_OUT)
set mode $::env(SPEED_MODE)
set corner $::env(SPEED_CORNER)
set sdc $::env(SPEED_SDC)
set platform $::env(PLATFORM_DIR)
set vts [expr {[info exists ::env(PNR_VT)] ? $::env(PNR_VT) : {RVT LVT SLVT}}]
set slack_max [expr {[info exists ::env(SPEED_SLACK_MAX)] ? $::env(SPEED_SLACK_MAX) : 0}]
set routed [info exists ::env(SPEED_ODB)]
if {$routed == [info exists ::env(SPEED_DEF)]} {
    error "give either SPEED_ODB with SPEED_SPEF (routed) or SPEED_DEF (placed)"
}
switch $corner {
    SS { set side max }
    FF { set side min }
    default { error "corner $corner is neither SS nor FF" }
}
file mkdir $out/liberty
suppress_message STA 1212

# clock gate views
# the kit's ICG views condition one falling arc of GCLK on (ENA) + (!ENA * SE),
# and the timer then passes no edge through a gate whose SE is held at 1 by case
# analysis (25,696 endpoints went unconstrained in shift mode). A copy drops it.
proc gate_view {source} {
    global out
    set copy $out/liberty/[file tail $source]
    set in [open $source]
    set lines [split [read $in] \n]
    close $in
    set dropped 0
    set previous ""
    set kept {}
    foreach line $lines {
        if {[string match {*timing_type : combinational_fall;*} $previous]
            && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            incr dropped
        } else {
            lappend kept $line
        }
        set previous $line
    }
    if {!$dropped} {
        error "$source has no conditioned GCLK arc to drop"
    }
    set copy_file [open $copy w]
    puts -nonewline $copy_file [join $kept \n]
    close $copy_file
    return $copy
}

# timing views
set lib_dir $platform/lib/NLDM
foreach vt $vts {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
    read_liberty [gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
set rams {fakeram_256x128 fakeram7_2048x39 fakeram7_256x256}
foreach ram $rams {
    read_liberty $lib_dir/$ram.lib
}
read_liberty $::env(SENSOR_LIB_$corner)

# layout
if {$routed} {
    read_db $::env(SPEED_ODB)
    read_spef $::env(SPEED_SPEF)
} else {
    set vt_tags {RVT R LVT L SLVT SL}
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach ram $rams {
        read_lef $platform/lef/$ram.lef
    }
    read_lef $::env(SENSOR_LEF)
    read_def $::env(SPEED_DEF)
}
set loaded_time [clock seconds]

# constraints
# the port budgets ask for the registers' mean clock arrival while the SDC is
# read, so the routed form reads its SPEF first. SIGNOFF_MODE is what the
# functional SDC tests before it holds scan_en low.
set ::SIGNOFF_MODE $mode
if {$routed} {
    set ::clock_tree_built 1
}
source $sdc
if {$routed} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set constrained_time [clock seconds]

# parasitics check
if {$routed} {
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set report [open $out/annotation.rpt]
    set lines [split [read $report] \n]
    close $report
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
        error "cannot read $out/annotation.rpt"
    }
    set block [ord::get_db_block]
    set missing {}
    foreach line [lrange $lines 1 $listed] {
        set name [string trim $line]
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            error "annotation report names $name, which the layout does not hold"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] driven nets have no parasitics, such as [lrange $missing 0 4]"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} [join [lrange $lines $listed+1 end] \n] -> partial]} {
        error "cannot read $out/annotation.rpt"
    }
    if {$partial} {
        error "$partial nets are only partly in the SPEF"
    }
}

# paths
report_checks -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $slack_max \
    -format full_clock_expanded -fields {input_pin} -digits 4 > $out/paths.rpt
set reported_time [clock seconds]

# summary
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak_kb
close $status
set summary [open $out/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "check\t[dict get {max setup min hold} $side]"
puts $summary "form\t[expr {$routed ? {routed} : {placed}}]"
puts $summary "sdc\t$sdc"
foreach clock [all_clocks] {
    puts $summary "period_[get_name $clock]_ps\t[get_property $clock period]"
}
puts $summary "slack_max_ps\t$slack_max"
puts $summary "worst_slack_ps\t[format %.3f [sta::worst_slack -$side]]"
puts $summary "tns_ps\t[format %.3f [sta::total_negative_slack -$side]]"
puts $summary "load_s\t[expr {$loaded_time - $start_time}]"
puts $summary "constraints_s\t[expr {$constrained_time - $loaded_time}]"
puts $summary "paths_s\t[expr {$reported_time - $constrained_time}]"
puts $summary "peak_memory_mb\t[expr {$peak_kb / 1024}]"
close $summary
