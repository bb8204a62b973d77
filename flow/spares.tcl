# spare cells for metal-only changes
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

# ASAP7 has no two-input mux cell, so the mux spares are AO22x1, which makes
# one with a spare inverter on the select
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R  130
    nor2  NOR2x1_ASAP7_75t_R   110
    and2  AND2x2_ASAP7_75t_R    80
    or2   OR2x2_ASAP7_75t_R     70
    xor2  XOR2x1_ASAP7_75t_R    50
    aoi21 AOI21x1_ASAP7_75t_R   80
    oai21 OAI21x1_ASAP7_75t_R   80
    aoi22 AOI22x1_ASAP7_75t_R   60
    oai22 OAI22x1_ASAP7_75t_R   50
    mux2  AO22x1_ASAP7_75t_R    60
    inv   INVx2_ASAP7_75t_R    110
    buf   BUFx4_ASAP7_75t_R     80
    dff   DFFHQNx1_ASAP7_75t_R  40
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tile 21.6

# kinds in an even sequence, so that every tile gets a mix
set spare_total 0
foreach {kind master count} $spare_mix {
    incr spare_total $count
    dict set spare_made $kind 0
    dict set spare_masters $kind [$spare_db findMaster $master]
}
set spare_sequence {}
for {set i 0} {$i < $spare_total} {incr i} {
    set best ""
    set best_lag -1e9
    foreach {kind master count} $spare_mix {
        set lag [expr {($i + 1) * double($count) / $spare_total - [dict get $spare_made $kind]}]
        if {$lag > $best_lag} {
            set best $kind
            set best_lag $lag
        }
    }
    dict incr spare_made $best
    lappend spare_sequence $best
}

# logic per tile
set core [$spare_block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set columns [expr {int(ceil(([ord::dbu_to_microns [$core xMax]] - $core_x) / $spare_tile))}]
set rows [expr {int(ceil(([ord::dbu_to_microns [$core yMax]] - $core_y) / $spare_tile))}]
set tiles {}
set logic_total 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {[ord::dbu_to_microns $x] + [ord::dbu_to_microns [$master getWidth]] / 2.0}]
    set y [expr {[ord::dbu_to_microns $y] + [ord::dbu_to_microns [$master getHeight]] / 2.0}]
    set column [expr {min($columns - 1, max(0, int(($x - $core_x) / $spare_tile)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_y) / $spare_tile)))}]
    dict lappend tiles "$column $row" [list $x $y [expr {[$inst getRegion] ne "NULL"}]]
    incr logic_total
}

# shares by largest remainder
set shares {}
set given 0
set remainders {}
dict for {tile cells} $tiles {
    set exact [expr {double([llength $cells]) * $spare_total / $logic_total}]
    dict set shares $tile [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $tile [expr {$exact - int($exact)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_total - $given - 1}]] {
    dict incr shares [lindex $entry 0]
}

# The spares of a tile go around the cell nearest its logic's centroid that
# lies in no region, because the legalizer keeps cells of no region out of the
# region boxes. The detailed placement of the next stages makes them legal.
# Spare flops hang on the core clock with D tied low. A tied clock pin would
# be an unclocked register, which check_setup and sign-off's constraint check
# reject (STA-9762).
set spare_clock [[$spare_block findBTerm clk] getNet]

set tie_master [$spare_db findMaster $spare_tie]
set tie_count 0
set next 0
set numbers {}
foreach tile [lsort -dictionary [dict keys $shares]] {
    set count [dict get $shares $tile]
    if {$count == 0} {
        continue
    }
    set cells [dict get $tiles $tile]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set anchor [list $centre_x $centre_y]
    set nearest 1e9
    foreach cell $cells {
        lassign $cell x y in_region
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {!$in_region && $distance < $nearest} {
            set nearest $distance
            set anchor [list $x $y]
        }
    }
    lassign $anchor anchor_x anchor_y

    lassign $tile column row
    set tie_net [odb::dbNet_create $spare_block spare_tie_${column}_${row}]
    set tie [odb::dbInst_create $spare_block $tie_master spare_tielo_${column}_${row}]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [ord::microns_to_dbu $anchor_x] [ord::microns_to_dbu $anchor_y]
    $tie setPlacementStatus PLACED
    incr tie_count

    for {set j 0} {$j < $count} {incr j} {
        set kind [lindex $spare_sequence $next]
        incr next
        set master [dict get $spare_masters $kind]
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $spare_block $master spare_${kind}_$number]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
        if {$kind eq "dff"} {
            [$inst findITerm CLK] connect $spare_clock
        }
        set x [expr {$anchor_x + (($j % 4) - 1.5) * 1.08}]
        set y [expr {$anchor_y + (($j / 4) % 4 - 1.5) * 0.54}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED

        # A spare flop stays free of dont_touch, which would stop the clock
        # tree builder (ODB-0370).
        if {$kind ne "dff"} {
            $inst setDoNotTouch 1
        }
    }

    # the tie cell and its net are held as well, so that the tie fanout
    # repair keeps one tie a tile
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
}

puts "spares: $next cells in [dict size [dict filter $shares value {[1-9]*}]] tiles of $spare_tile um, $tie_count tie cells, 1 a tile"
foreach {kind master count} $spare_mix {
    puts [format "spares: %-6s %-22s %4d" $kind $master [dict get $numbers $kind]]
}
