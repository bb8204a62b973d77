set platform $::env(PLATFORM_DIR)
set work $::env(VIEW_CHECK_DIR)
file mkdir $work
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)

# an empty top that holds the block alone, placed away from its origin so
# that the dump shows the abstract moved as a parent would see it
set top [open $work/lef_top.v w]
puts $top "module lef_top ();\n  hie u_hie ();\nendmodule"
close $top
read_verilog $work/lef_top.v
link_design lef_top

set offset_x 10000
set offset_y 20000
set inst [[ord::get_db_block] findInst u_hie]
$inst setOrient R0
$inst setLocation $offset_x $offset_y
$inst setPlacementStatus PLACED
set master [$inst getMaster]

# pin and obstruction shapes in the top's coordinates
set dump [open $work/lef_dump.tsv w]
puts $dump "offset\t$offset_x\t$offset_y"
puts $dump "size\t[$master getWidth]\t[$master getHeight]"
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set shape [$box getBox]
            [$inst getTransform] apply $shape
            puts $dump [join [list pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
                [[$box getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
        }
    }
}
foreach box [$master getObstructions] {
    set shape [$box getBox]
    [$inst getTransform] apply $shape
    puts $dump [join [list obs [[$box getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
}
close $dump
