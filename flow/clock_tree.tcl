source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
open_stage 7_dpl

# Each clock gate is copied for every group of the registers that it drives,
# and each copy stands among its group. A tracker entry's registers spread
# over up to 90 x 257 um, and one gate beside its enable logic drove a tree
# of its own across them, whose long nets routed far slower than estimated
# (runs/clock-tree-closure.rst). A part of up to four registers that the
# split leaves joins a nearby part of the same gate where the bounds allow.
# A copy takes its scan enable from one of its own registers. Each copy
# drives its registers without a buffer of the tree between
# (clock_tree_options), so it takes an SLVT gate of one size for each five
# of them, ICGx2 at least: an ICGx1 gave 95 ps of slew to four registers
# 40 um apart.
set block [ord::get_db_block]
set db [ord::get_db]
set copies 0
set split_sizes {}
set joined_sizes {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set parts [split_sinks $sinks $gate_group_size $gate_group_span]
    set groups [join_small_groups $parts $gate_group_size $gate_group_span]
    lappend split_sizes {*}[lmap part $parts {llength $part}]
    lappend joined_sizes {*}[lmap group $groups {llength $group}]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            set output [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$index"]
            $output setSigType CLOCK
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
            [$copy findITerm SE] connect [quietest_enable $group]
            [$copy findITerm GCLK] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            incr copies
        }
        $copy setLocation {*}[middle_of $group]
        $copy setPlacementStatus PLACED
        set drive [lindex {ICGx2 ICGx3 ICGx4 ICGx5} [expr {min(3, [llength $group] / 5)}]]
        $copy swapMaster [$db findMaster ${drive}_ASAP7_75t_SL]
        incr index
    }
}
puts "clock gates: $copies copies"
puts "clock gates: [llength $split_sizes] as split, by fan-out [fanout_classes $split_sizes]"
puts "clock gates: [llength $joined_sizes] once joined, by fan-out [fanout_classes $joined_sizes]"

# The gate of each SRAM stands at the macro's clock pin, at the largest
# drive. Left where the placer put it, among the enable logic, an ICGx1
# drove the 25 fF pin through a long wire, the SRAM clock pins arrived near
# 490 ps against 386 to 409 ps without the gates, and the tree waited for
# them.
set macro_gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [$iterm getBBox]
        set macro [[$iterm getInst] getBBox]
        set x [expr {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax] ? [$macro xMin] - 2000 : [$macro xMax] + 500}]
        $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
        $gate setLocation $x [expr {[$pin yMin] - 500}]
        $gate setPlacementStatus PLACED
        incr macro_gates
    }
}
puts "clock gates: $macro_gates moved to their SRAM clock pins"
detailed_placement

# Tree cells and targets. The sensor clock pin and the SRAM gates stay on
# their nets: the tree builder gives each its own buffer and balances it with
# the registers, whereas taking them off and hanging them on leaves afterwards
# doubled the leaf slews (runs/route-clock-tree.rst). The tree takes SLVT
# buffers, since with the SRAM gates the LVT ones left 405 to 440 ps at the
# registers against the bound of 400 (runs/recovery-trials.rst).
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew_target 30
set clock_slew_target 60
set_cts_config -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 -distance_between_buffers 80

# clock trunks on M4 to M7, as global routing lays them
set_routing_layers -signal M2-M7 -clock M4-M7
set_clock_wire_rc

set clock_tree_options {}
hook clock_tree_options
estimate_parasitics -placement
clock_tree_synthesis {*}$clock_tree_options

# The tree's own nets, from the root down to the nets at the gates and
# registers, are routed at twice the layers' spacing. Their wire makes a
# quarter of the capacitance that the tree switches every cycle, most of it
# to neighbouring wires. The nets behind the gates switch only when enabled
# and keep the default rule.
create_ndr -name clock_spacing -spacing *2 -width *1
set spaced 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set driver [output_net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr spaced
}
puts "clock tree: $spaced nets of the tree spaced at twice the layer spacing"

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_port_constraints
set_propagated_clock [all_clocks]
set_clock_wire_rc
estimate_parasitics -placement
report_tree $pnr/reports/clock_tree.rpt

hook clock_tree
save_stage 8_cts
