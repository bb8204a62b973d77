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

hook scan_swap
save_stage 3_scan
