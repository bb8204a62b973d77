source $pnr/floorplan/scan_settings.tcl

proc cell_base {master} {
    if {[regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base flavour]} {
        return [list $base $flavour]
    }
    return [list [$master getName] {}]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [lindex [cell_base $master] 0]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [lindex [cell_base $master] 0]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# driver of a net: {port NAME}, {inst INSTANCE}, or {none}
proc net_driver {net} {
    if {$net eq "NULL"} {
        return none
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return none
}

# source of a net behind buffers and inverters
proc net_source {net} {
    set driver [net_driver $net]
    while {[lindex $driver 0] eq "inst" && [is_repeater [[lindex $driver 1] getMaster]]} {
        set driver [net_driver [[lindex [input_iterms [lindex $driver 1]] 0] getNet]]
    }
    return $driver
}

# clock port behind buffers, inverters and clock gates
proc clock_root {net} {
    global clock_roots
    set key [$net getName]
    if {[info exists clock_roots($key)]} {
        return $clock_roots($key)
    }
    set driver [net_driver $net]
    switch -- [lindex $driver 0] {
        port {
            set root [lindex $driver 1]
        }
        inst {
            set inst [lindex $driver 1]
            set gate_clock [$inst findITerm CLK]
            if {$gate_clock ne "NULL" && [regexp {^ICG} [lindex [cell_base [$inst getMaster]] 0]]} {
                set root [clock_root [$gate_clock getNet]]
            } elseif {[is_repeater [$inst getMaster]]} {
                set root [clock_root [[lindex [input_iterms $inst] 0] getNet]]
            } else {
                error "clock net $key is driven by [$inst getName] ([[$inst getMaster] getName])"
            }
        }
        default {
            error "clock net $key has no driver"
        }
    }
    set clock_roots($key) $root
    return $root
}

# the two flops of each reset synchronizer: the first samples a reset port,
# the second samples the first
proc reset_sync_flops {block} {
    global scan_reset_ports
    set first {}
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]]} {
            continue
        }
        set source [net_source [[$inst findITerm D] getNet]]
        if {[lindex $source 0] eq "port" && [lindex $source 1] in $scan_reset_ports} {
            lappend first $inst
        }
    }
    set flops $first
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]] || $inst in $first} {
            continue
        }
        set source [net_source [[$inst findITerm D] getNet]]
        if {[lindex $source 0] eq "inst" && [lindex $source 1] in $first} {
            lappend flops $inst
        }
    }
    return $flops
}

# scan flops by clock domain, each of which must have chains
proc scan_domains {block} {
    global scan_chains
    set domains {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDF} [lindex [cell_base [$inst getMaster]] 0]]} {
            dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
        }
    }
    foreach clock [dict keys $domains] {
        if {$clock ni [lmap chain $scan_chains {lindex $chain 0}]} {
            error "[llength [dict get $domains $clock]] scan flops on $clock, which has no chain"
        }
    }
    return $domains
}

# flops of the domain whose D the flop drives, through repeaters
proc second_stage {inst domain} {
    set followers {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && $load in $domain} {
                lappend followers $load
            } elseif {[$iterm isInputSignal] && [is_repeater [$load getMaster]]} {
                lappend nets [[output_iterm $load] getNet]
            }
        }
    }
    return $followers
}

# The units of a chain: single flops, and each synchronizer's first stage
# with its second stage right behind it, so that the first stage's output
# reaches nothing else and no chain ends on it.
proc scan_units {flops clock} {
    set paired {}
    foreach inst $flops {
        set source [net_source [[$inst findITerm D] getNet]]
        if {[lindex $source 0] ne "inst" || ![is_flop [[lindex $source 1] getMaster]]} {
            continue
        }
        set source_inst [lindex $source 1]
        if {[clock_root [[$source_inst findITerm CLK] getNet]] eq $clock} {
            continue
        }
        set followers [second_stage $inst $flops]
        if {[llength $followers] != 1} {
            error "synchronizer stage [$inst getName] feeds [llength $followers] flops of its domain"
        }
        dict set paired $inst [lindex $followers 0]
    }
    set seconds [dict values $paired]
    set units {}
    foreach inst $flops {
        if {$inst in $seconds} {
            continue
        }
        if {[dict exists $paired $inst]} {
            lappend units [list $inst [dict get $paired $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc find_port {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

# Stitch one chain: scan_in to the first SI, each QN to the next SI, the last
# QN to scan_out. Port buffers of an earlier stitch stay: the first SI takes
# the output of the buffer behind scan_in, and the last QN drives the buffer
# ahead of scan_out.
# Returns the names of the nets that lost a scan load.
proc stitch_chain {block index flops} {
    set scan_in [find_port $block "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getMaster]]} {
        set net [[output_iterm [lindex $loads 0]] getNet]
    }

    set left {}
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend left [[$si getNet] getName]
        }
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    set scan_out [find_port $block "scan_out\[$index\]"]
    set old [$scan_out getNet]
    set driver [net_driver $old]
    set source [net_source $old]
    if {[lindex $driver 0] eq "inst" && [is_repeater [[lindex $driver 1] getMaster]]
        && [lindex $source 0] eq "inst" && [is_flop [[lindex $source 1] getMaster]]} {
        set input [lindex [input_iterms [lindex $driver 1]] 0]
        lappend left [[$input getNet] getName]
        $input disconnect
        $input connect $net
        return $left
    }

    # the tie that held scan_out low goes
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads [expr {[llength [$old getITerms]] - ([lindex $driver 0] eq "inst" ? 1 : 0)}]
            if {[lindex $driver 0] eq "inst" && $loads == 0} {
                odb::dbInst_destroy [lindex $driver 1]
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
    }
    $scan_out connect $net
    return $left
}

# Repeaters that drive nothing once the chains are stitched anew, and their
# nets, back to the first net that still has a load
proc remove_unloaded {block names} {
    set removed 0
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
        } elseif {[is_repeater [$driver getMaster]]} {
            set input [[lindex [input_iterms $driver] 0] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend names [$input getName]
            }
        }
    }
    return $removed
}

proc write_chain_list {file chains} {
    set report [open $file w]
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        puts $report [format "%2d %-8s %4d %s %s" $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    close $report
}
