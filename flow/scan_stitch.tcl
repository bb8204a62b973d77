source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage 4_gpl

set block [ord::get_db_block]
set domains [scan_domains $block]

set first_stages 0
set units {}
dict for {clock flops} $domains {
    set entries {}
    foreach unit [scan_units $flops $clock] {
        lassign [[lindex $unit 0] getLocation] x y
        lappend entries [list $x $y {*}$unit]
        incr first_stages [expr {[llength $unit] - 1}]
    }
    dict set units $clock $entries
}
puts "scan: $first_stages synchronizer first stages chained ahead of their second stage"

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

# A chain over the limit is stitched all the same and reported, so that the
# layout goes on and the floorplan check fails on it. The chains are stitched
# again by clock leaf after the tree (scan_order.tcl).
set index 0
foreach chain $order {
    lassign $chain clock flops
    stitch_chain $block $index $flops
    if {[llength $flops] > $scan_max_length} {
        puts "scan: chain $index on $clock has [llength $flops] flops, over the limit of $scan_max_length"
    }
    incr index
}
write_chain_list $pnr/scan_chains.txt $order

set expected [tcl::mathop::+ {*}[lmap chain $scan_chains {lindex $chain 1}]]
if {$index != $expected} {
    error "made $index chains, not $expected"
}
puts "scan: $index chains stitched, see $pnr/scan_chains.txt"

hook scan_stitch
source [file join [file dirname [info script]] spares.tcl]
save_stage 5_stitch
