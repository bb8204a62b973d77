source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "$scan_enable is not a port with a net"
}
set enable_net [$enable_port getNet]

# reset synchronizers stay plain flops, off the chains
set kept [reset_sync_flops $block]
puts "scan: [llength $kept] reset synchronizer flops kept off the chains"

# every other flop becomes its scan twin, with SI on the D net until the stitch
set swapped 0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || $inst in $kept} {
        continue
    }
    lassign [cell_base $master] base flavour
    if {![dict exists $scan_swap $base]} {
        error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no cell [dict get $scan_swap $base]_ASAP7_75t_$flavour"
    }
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets D]
    dict incr counts [$twin getName]
    incr swapped
}
puts "scan: $swapped flops swapped"
dict for {name count} $counts {
    puts [format "scan:   %-24s %6d" $name $count]
}

# Synthesis gates the registers of one enable in sets of four to six, and
# ties the test enable of those gates low. Gates of one clock and one enable
# are joined here, so that the clock tree stage copies them by place like the
# RTL's gates, and every gate takes scan_en as its test enable, since the
# registers behind a gate must shift.
set joined 0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend gates [list [[$inst findITerm CLK] getNet] [[$inst findITerm ENA] getNet]] $inst
    }
}
dict for {key members} $gates {
    set kept [lindex $members 0]
    set output [[$kept findITerm GCLK] getNet]
    foreach gate [lrange $members 1 end] {
        set net [[$gate findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr joined
    }
}
set tested 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable_net} {
        $test disconnect
        $test connect $enable_net
        incr tested
    }
}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set tie [output_iterm $inst]
        if {[$tie getNet] eq "NULL" || [llength [[$tie getNet] getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}
puts "scan: [dict size $gates] clock gates after $joined of one clock and enable were joined, $tested given $scan_enable as test enable"

hook scan_swap
save_stage 3_scan
