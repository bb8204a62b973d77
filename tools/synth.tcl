set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# kit libraries at SS, then the macros
foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach ram $::env(RAMS) {
    read_lef $platform/lef/$ram.lef
}
read_lef $::env(SENSOR_LEF)
flow_source $platform/setRC.tcl

# cells the layout bars, and flip-flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers keep their names and polarity, so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# TRACKER_DEPTH is set only to size the tracker; the netlist of record takes the RTL's value
set parameters {}
if {$::env(TRACKER_DEPTH) ne ""} {
    set parameters [list -parameter TRACKER_DEPTH=$::env(TRACKER_DEPTH)]
}
read_rtl -top hie {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates that the RTL places stay, enabled or not
set gates [get_cells -hierarchical -quiet *.u_icg]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Registers of one load enable, eight or more, share a clock gate in place
# of a multiplexer each, except behind the RTL's own gates. The bridge and the sensor
# interface keep their multiplexers: there the enable is a synchronized
# level and the data come from the other clock, which the crossing check
# and the scan stitch read as a qualified capture only in that form.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -not_behind_gates -except {u_bridge u_sensor_if}
synthesize -stages $out/stages

write_netlist $out/hie.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# cell count by threshold flavour; macros and the sensor are left out
set count [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr count $flavour
    } elseif {![get_property $cell is_macro]} {
        dict incr count other
    }
}
set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set report [open $out/counts.txt w]
puts $report "cells $total"
foreach flavour {R L SL} {
    puts $report [format "%s %d %.1f%%" $flavour [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / max(1, $total)}]]
}
puts $report "other [dict get $count other]"
close $report
