source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
open_tree_stage 11_route -placement
set block [ord::get_db_block]

# Decap cells first and fillers in what is left, so that the gaps take few,
# wide cells: fillers alone made 1.5 million instances and a database that
# the sign-off tools could load only one at a time. Taps stay where they are.
# Each gap takes the flavour of its neighbours' implant, so all three are
# offered.
set fillers {}
foreach tag {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fillers DECAPx${size}_ASAP7_75t_$tag
    }
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose

# every row covered from end to end
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set length {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr length [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set open 0
dict for {y width} $length {
    if {![dict exists $covered $y] || [dict get $covered $y] != $width} {
        incr open
    }
}
puts "fill: [dict size $length] row heights, $open not covered end to end"
if {$open} {
    error "$open row heights are not filled"
}

hook fill
save_stage 12_fill
