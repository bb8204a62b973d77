source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage 4_gpl

set block [ord::get_db_block]

# scan flops by clock domain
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

# a synchronizer's first stage is chained right ahead of its second stage, so
# that its output reaches nothing else and no chain ends on it
proc second_stage {inst domain} {
    set followers {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && $load in $domain} {
            lappend followers $load
        } elseif {[$iterm isInputSignal] && [is_repeater [$load getMaster]]} {
            foreach next [[[output_iterm $load] getNet] getITerms] {
                if {[[$next getMTerm] getName] eq "D" && [$next getInst] in $domain} {
                    lappend followers [$next getInst]
                }
            }
        }
    }
    return $followers
}

set first_stages {}
set units {}
dict for {clock flops} $domains {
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
        lappend first_stages $inst
    }
    set seconds [dict values $paired]
    set entries {}
    foreach inst $flops {
        if {$inst in $seconds} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[dict exists $paired $inst]} {
            lappend entries [list $x $y $inst [dict get $paired $inst]]
        } else {
            lappend entries [list $x $y $inst]
        }
    }
    dict set units $clock $entries
}
puts "scan: [llength $first_stages] synchronizer first stages chained ahead of their second stage"

# each domain is cut by x into strips of equal flop counts, one a chain. A
# chain climbs the west half of its strip and comes back down the east half,
# so that both ends lie near the scan pins on the south edge
set chains {}
foreach chain_setting $scan_chains {
    lassign $chain_setting clock count
    if {![dict exists $units $clock]} {
        error "no scan flops on $clock"
    }
    set sorted [lsort -integer -index 0 [dict get $units $clock]]
    set total 0
    foreach unit $sorted {
        incr total [expr {[llength $unit] - 2}]
    }
    set target [expr {double($total) / $count}]
    set group {}
    set filled 0
    set made 0
    foreach unit $sorted {
        lappend group $unit
        incr filled [expr {[llength $unit] - 2}]
        if {$filled >= ($made + 1) * $target - 0.5 && $made < $count - 1} {
            lappend chains [list $clock $group]
            set group {}
            incr made
        }
    }
    lappend chains [list $clock $group]
}

set order {}
foreach chain $chains {
    lassign $chain clock group
    set half [expr {[llength $group] / 2}]
    set up [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    set flops {}
    foreach unit [concat $up $down] {
        lappend flops {*}[lrange $unit 2 end]
    }
    lappend order [list $clock $flops]
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# scan_out. A chain over the limit is stitched all the same and reported, so
# that the layout goes on and the floorplan check fails on it.
proc find_port {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

set report [open $pnr/scan_chains.txt w]
set index 0
foreach chain $order {
    lassign $chain clock flops
    set scan_in [find_port $block "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # the tie that held scan_out low goes
    set scan_out [find_port $block "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old getBTerms]] == 0} {
            set driver [net_driver $old]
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
    puts $report [format "%2d %-8s %4d %s %s" $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    if {[llength $flops] > $scan_max_length} {
        puts "scan: chain $index on $clock has [llength $flops] flops, over the limit of $scan_max_length"
    }
    incr index
}
close $report

set expected [tcl::mathop::+ {*}[lmap chain $scan_chains {lindex $chain 1}]]
if {$index != $expected} {
    error "made $index chains, not $expected"
}
puts "scan: $index chains stitched, see $pnr/scan_chains.txt"

hook scan_stitch
save_stage 5_stitch
