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
