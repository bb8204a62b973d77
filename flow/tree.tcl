source $pnr/floorplan/scan_settings.tcl

# setRC.tcl prices clock wires at 51 ohm/um, nearly three times what M5 has,
# so every stage that reads it sets them back to M5
proc set_clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}

proc read_port_constraints {} {
    foreach sdc $::env(PNR_SDC) {
        read_sdc $sdc
    }
}

# a stage behind the tree: propagated clocks, and the port budgets read again
# once the wires are estimated, so that they count from the mean arrival that
# the wires give
proc open_tree_stage {name estimate} {
    set ::clock_tree_built 1
    open_stage $name
    set_propagated_clock [all_clocks]
    set_clock_wire_rc
    if {$estimate ne ""} {
        estimate_parasitics $estimate
        read_port_constraints
        set_propagated_clock [all_clocks]
    }
}

proc is_repeater_cell {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# nets behind a net through buffers and inverters, the net itself first
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater_cell $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $nets
}

# skew, latency and cells of each tree
proc report_tree {file} {
    file mkdir [file dirname $file]
    set report [open $file w]
    foreach port {clk hclk sns_clk} {
        set buffers 0
        set nets [buffered_nets [[[ord::get_db_block] findBTerm $port] getNet]]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    incr buffers
                }
            }
        }
        puts $report "$port: [llength $nets] nets, $buffers buffers ahead of the gates and registers"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
            puts $report [format "%-44s arrival %6.1f ps, slew %5.1f ps" [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
        }
    }
    close $report
    report_clock_skew >> $file
    report_clock_latency >> $file
}

# scan_en reaches every SE pin through buffers, and no net of its tree has
# more loads than the floorplan allows
proc check_scan_enable {limit} {
    set block [ord::get_db_block]
    set nets [buffered_nets [[$block findBTerm $::scan_enable] getNet]]
    set reached 0
    set widest 0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getName] eq "SE"} {
                    incr reached
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set needing 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SE] ne "NULL"} {
            incr needing
        }
    }
    puts "scan: $::scan_enable reaches $reached of $needing SE pins over [expr {[llength $nets] - 1}] buffers, at most $widest loads a net"
    if {$reached != $needing || $widest > $limit} {
        error "the $::scan_enable tree misses SE pins or has a net over $limit loads"
    }
}

# register clock pins split in halves across their longer side until each
# part has at most size pins within span um (half perimeter)
set gate_group_size 24
set gate_group_span 40
proc split_sinks {iterms size span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && $width + $height <= 1000 * $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]]
}

# Halving leaves parts of a few registers wherever they stand apart from the
# rest of their half, often beside a part of the other half. A part of up to
# four registers joins the part of the same gate whose union with it is
# narrowest, if the union still has at most size pins within span um, so
# that no copy drives a longer leaf net than the split allows.
proc join_small_groups {groups size span} {
    set joined 1
    while {$joined} {
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {[llength $group] > 4} {
                continue
            }
            set target -1
            set narrowest [expr {1000 * $span}]
            for {set other 0} {$other < [llength $groups]} {incr other} {
                set candidate [lindex $groups $other]
                if {$other == $index || [llength $group] + [llength $candidate] > $size} {
                    continue
                }
                set width [half_perimeter [concat $candidate $group]]
                if {$width < $narrowest || ($target < 0 && $width == $narrowest)} {
                    set target $other
                    set narrowest $width
                }
            }
            if {$target >= 0} {
                lset groups $target [concat [lindex $groups $target] $group]
                set groups [lreplace $groups $index $index]
                set joined 1
                break
            }
        }
    }
    return $groups
}

proc half_perimeter {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# gate copies counted by the clock pins that each drives
proc fanout_classes {sizes} {
    set counts {1 0 2 0 3-4 0 5-8 0 9-16 0 17-24 0 more 0}
    foreach size $sizes {
        set class more
        foreach {name top} {1 1 2 2 3-4 4 5-8 8 9-16 16 17-24 24} {
            if {$size <= $top} {
                set class $name
                break
            }
        }
        dict incr counts $class
    }
    return [join [lmap {class count} $counts {string cat "$class: $count"}] ", "]
}

proc middle_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# The scan enable net with the fewest loads among these registers. Where
# that net is full, the nearest net of the scan enable tree with room is
# taken, so that the copies keep every net of the tree within its bound.
proc quietest_enable {iterms} {
    set best NULL
    foreach iterm $iterms {
        set enable [[$iterm getInst] findITerm SE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
            continue
        }
        set net [$enable getNet]
        if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
            set best $net
        }
    }
    if {$best eq "NULL"} {
        error "no scan enable among the registers of a clock gate copy"
    }
    if {[llength [$best getITerms]] < $::scan_enable_loads} {
        return $best
    }
    lassign [middle_of $iterms] x y
    set nearest NULL
    set nearest_distance inf
    foreach net [buffered_nets [[[ord::get_db_block] findBTerm $::scan_enable] getNet]] {
        set driver [output_net_driver $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] >= $::scan_enable_loads} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "no net of the scan enable tree has room for a clock gate copy"
    }
    return $nearest
}

proc output_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set scan_enable_loads 60

# Hold repair may take the kit's delay cells, which the flow bars from every
# other step. With buffers alone it strung up to six on one path.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
