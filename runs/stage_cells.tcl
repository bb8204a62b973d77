# one line a standard cell: instance, master, area in um2
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(STAGE_CELLS) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    puts $out "[$inst getName]\t[$master getName]\t[format %.6f $area]"
}
close $out
