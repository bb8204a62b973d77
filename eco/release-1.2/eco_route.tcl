source [file join [file dirname [info script]] common.tcl]
set eco $::env(ECO_DIR)
file mkdir $eco/reports

# The change is routed in a scratch design read from the base DEF, in which
# every net that keeps its pins is made special with its wires as special
# wires. The router then cannot move them, and only the changed nets get
# new wires, which eco_splice.py puts into a copy of the base DEF.
read_physical_views
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc top_routing_level {net} {
    set level 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

# register whose next state changes
set target [find_instance {u_csr.reg_error$_DFF_P_}]
lassign [centre $target] target_x target_y
set old_next [pin_net $target D]
foreach iterm [$old_next getITerms] {
    if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
    }
}

# Each signal is taken from a register's output or one of its inverted or
# buffered copies, in the polarity that the new logic needs, and only where
# its wires stay on M4 and below, so that routing it again leaves the upper
# masks as they are. The copy with a pin nearest the target is used.
proc register_signal {register polarity} {
    global target_x target_y
    set inst [find_instance $register]
    set copies [list [list [pin_net $inst QN] inverted]]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] net sense
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} $master]} {
                continue
            }
            set output [pin_net $load Y]
            if {[string match INV* $master]} {
                set next_sense [expr {$sense eq "inverted" ? "true" : "inverted"}]
            } else {
                set next_sense $sense
            }
            lappend copies [list $output $next_sense]
        }
    }

    set best ""
    set best_distance 1e18
    foreach copy $copies {
        lassign $copy net sense
        if {$sense ne $polarity || [top_routing_level $net] > 4} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no $polarity copy of $register stays below M5"
    }
    puts "eco: signal [$best getName] is $register, $polarity"
    return $best
}

# The request qualified by the core reset is the input of the old logic that
# comes from the bridge's request register.
set request [pin_net [find_instance {u_bridge.reg_req$_DFF_P_}] QN]
set request_valid ""
foreach iterm [$old_driver getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set net [$iterm getNet]
    foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
            continue
        }
        foreach input [[$source getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $request} {
                set request_valid $net
            }
        }
    }
}
if {$request_valid eq ""} {
    error "eco: the old next state of reg_error does not take the request"
}
puts "eco: signal [$request_valid getName] is the qualified request"

set signals [dict create \
    old_next $old_next \
    request_valid $request_valid \
    write_n [register_signal {u_bridge.reg_write$_DFFE_PP_} inverted] \
    enable_n [register_signal {u_csr.enable$_DFFE_PP_} inverted] \
    addr5 [register_signal {u_bridge.reg_addr[5]$_DFFE_PP_} true] \
    addr4_n [register_signal {u_bridge.reg_addr[4]$_DFFE_PP_} inverted] \
    addr3 [register_signal {u_bridge.reg_addr[3]$_DFFE_PP_} true] \
    addr2 [register_signal {u_bridge.reg_addr[2]$_DFFE_PP_} true]]

# new next state: old_next | request_valid & reg_write & enable & address 5, 6 or 7
# (reg_addr[5:2] is 01xx and not 0100)
set gates {
    write_enabled  nor2  {A write_n B enable_n}
    hash_page      nor2  {A addr5 B addr4_n}
    hash_word      or2   {A addr3 B addr2}
    hash_write     and2  {A write_enabled B hash_page}
    hash_request   and2  {A hash_word B request_valid}
    error_next     mux2  {A1 hash_write A2 hash_request B1 old_next B2 old_next}
}

# spares of each kind by distance from the target
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
        lassign [centre $inst] x y
        dict lappend spares $kind [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst]
    }
}

set changed [dict create]
proc mark_changed {net} {
    dict set ::changed [$net getName] $net
}

set used {}
foreach {name kind inputs} $gates {
    set candidates [lsort -real -index 0 [dict get $spares $kind]]
    set pick ""
    foreach candidate $candidates {
        set inst [lindex $candidate 1]
        if {[lsearch -exact $used $inst] < 0} {
            set pick $inst
            break
        }
    }
    if {$pick eq ""} {
        error "eco: no spare $kind left"
    }
    lappend used $pick

    set net [odb::dbNet_create $block eco_$name]
    dict set signals $name $net
    mark_changed $net
    [$pick findITerm Y] connect $net
    foreach {pin signal} $inputs {
        set iterm [$pick findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            mark_changed [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect [dict get $signals $signal]
        mark_changed [dict get $signals $signal]
    }
    lassign [$pick getLocation] x y
    puts [format "eco: %-14s %-22s %-28s at %.3f %.3f, %.2f um from the target" $name [$pick getName] \
        [[$pick getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {[lindex $candidate 0] / double($dbu)}]]
}
[$target findITerm D] disconnect
[$target findITerm D] connect [dict get $signals error_next]

# every changed net is routed again, on M2 to M4
dict for {name net} $changed {
    if {[top_routing_level $net] > 4} {
        error "eco: net $name has wires above M4 and would change the upper masks"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set list [open $eco/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "eco: [dict size $changed] nets change their pins"

# every other net is held
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special nets"

set_routing_layers -signal M2-M4
global_route -critical_nets_percentage 0 -congestion_report_file $eco/reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -no_timing \
    -output_drc $eco/reports/route_drc.rpt -verbose 1
write_def $eco/scratch_routed.def
