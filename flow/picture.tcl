set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram7_2048x39 fakeram7_256x256} {
    read_lef $platform/lef/$ram.lef
}
read_lef $::env(SENSOR_LEF)
read_def $::env(PICTURE_DEF)

# cells, macros, blockages and pins, without the supply grid. The area is
# given because save_image writes nothing for the default one here, and an
# error must not leave the window open.
if {[catch {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    if {[info exists ::env(PICTURE_STYLE)] && $::env(PICTURE_STYLE) eq "summary"} {
        # macros, the sensor's halo, cell density and the clock wires only
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Reset" visible false
        gui::set_display_controls "Nets/Tie off" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_heatmap Placement GridX 8
        gui::set_heatmap Placement GridY 8
        gui::set_heatmap Placement Alpha 110
        gui::set_heatmap Placement rebuild
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_display_controls "Blockages/Placement" visible true
        select -type Inst -name u_sensor -highlight 0
    }
    set die [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} message]} {
    puts stderr $message
    exit 1
}
if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "no picture written"
    exit 1
}
exit
