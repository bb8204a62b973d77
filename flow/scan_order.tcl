source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_db $pnr/8_cts.odb

set block [ord::get_db_block]
set domains [scan_domains $block]

# the clock net ahead of the buffer or clock gate that drives a leaf
proc leaf_parent {net} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "inst"} {
        return ""
    }
    set inst [lindex $driver 1]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [lindex [input_iterms $inst] 0]
    }
    return [[$clock getNet] getName]
}

# shift paths between flops on different clock leaves, how many of them join
# leaves of one branch, and the distance between the flops of all shift paths,
# from each SI back to the flop that drives it
proc leaf_crossings {block} {
    set crossings 0
    set within 0
    set distance 0
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [lindex [cell_base [$inst getMaster]] 0]]} {
            continue
        }
        set source [net_source [[$inst findITerm SI] getNet]]
        if {[lindex $source 0] ne "inst"} {
            continue
        }
        lassign [[lindex $source 1] getLocation] from_x from_y
        lassign [$inst getLocation] to_x to_y
        incr distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set from [[[lindex $source 1] findITerm CLK] getNet]
        set to [[$inst findITerm CLK] getNet]
        if {$from ne $to} {
            incr crossings
            if {[leaf_parent $from] eq [leaf_parent $to]} {
                incr within
            }
        }
    }
    set microns [expr {$distance / double([[$block getTech] getDbUnitsPerMicron]) / 1000}]
    return [format "%d (%d within a branch), flops %.1f mm apart in all" $crossings $within $microns]
}
set crossings_before [leaf_crossings $block]

# the units of a chain nearest first, from a point
proc nearest_first {units x y} {
    set order {}
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $units {
            lassign [[lindex $unit 0] getLocation] unit_x unit_y
            set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order {*}$unit
        lassign [[lindex $unit end] getLocation] x y
    }
    return $order
}

# Flops are grouped by the clock net at their CLK pin, the leaf of the tree or
# a clock gate's output. The leaves of a domain are cut by the x of their
# centres into strips of equal flop counts, one a chain. A chain climbs the
# west half of its strip and comes back down the east half, so that both
# ends lie near the scan pins on the south edge. Within a leaf the flops
# follow each other nearest first, so that only the step from one leaf to the
# next crosses the tree.
set first_stages 0
set order {}
foreach chain_setting $scan_chains {
    lassign $chain_setting clock count
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set leaves {}
    foreach unit [scan_units [dict get $domains $clock] $clock] {
        dict lappend leaves [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
        incr first_stages [expr {[llength $unit] - 1}]
    }
    set entries {}
    set total 0
    dict for {leaf units} $leaves {
        set size 0
        set sum_x 0
        set sum_y 0
        foreach inst [concat {*}$units] {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr size
        }
        lappend entries [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size $units]
        incr total $size
    }

    set target [expr {double($total) / $count}]
    set strips {}
    set strip {}
    set filled 0
    foreach entry [lsort -integer -index 0 $entries] {
        lappend strip $entry
        incr filled [lindex $entry 2]
        if {$filled >= ([llength $strips] + 1) * $target - 0.5 && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip

    foreach strip $strips {
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set x [lindex $strip 0 0]
        set y 0
        set flops {}
        foreach entry [concat $up $down] {
            set leaf_flops [nearest_first [lindex $entry 3] $x $y]
            lappend flops {*}$leaf_flops
            lassign [[lindex $leaf_flops end] getLocation] x y
        }
        lappend order [list $clock $flops]
    }
}
puts "scan: $first_stages synchronizer first stages chained ahead of their second stage"

# every scan flop on exactly one chain, every chain within the limit, and no
# chain ends on a synchronizer's first stage
set chained 0
foreach chain $order {
    lassign $chain clock flops
    incr chained [llength $flops]
    if {[llength $flops] > $scan_max_length} {
        error "a chain on $clock has [llength $flops] flops, over the limit of $scan_max_length"
    }
    set last [lindex $flops end]
    set source [net_source [[$last findITerm D] getNet]]
    if {[lindex $source 0] eq "inst" && [is_flop [[lindex $source 1] getMaster]]
        && [clock_root [[[lindex $source 1] findITerm CLK] getNet]] ne $clock} {
        error "a chain on $clock ends on synchronizer stage [$last getName]"
    }
}
set scan_flops [tcl::mathop::+ {*}[lmap {clock flops} $domains {llength $flops}]]
if {$chained != $scan_flops || [llength [lsort -unique [concat {*}[lmap chain $order {lindex $chain 1}]]]] != $scan_flops} {
    error "$chained places on the chains for $scan_flops scan flops"
}
set expected [tcl::mathop::+ {*}[lmap chain $scan_chains {lindex $chain 1}]]
if {[llength $order] != $expected} {
    error "made [llength $order] chains, not $expected"
}

# stitch anew; repeaters left on the old shift paths go
set left {}
set index 0
foreach chain $order {
    lappend left {*}[stitch_chain $block $index [lindex $chain 1]]
    incr index
}
set removed [remove_unloaded $block [lsort -unique $left]]
write_chain_list $pnr/scan_chains.txt $order

set lengths [lsort -integer [lmap chain $order {llength [lindex $chain 1]}]]
puts "scan: $index chains stitched by clock leaf, [lindex $lengths 0] to [lindex $lengths end] flops, see $pnr/scan_chains.txt"
puts "scan: $removed repeaters of the earlier stitch removed"
puts "scan: shift paths between clock leaves [leaf_crossings $block], $crossings_before before"

save_stage 8_order
