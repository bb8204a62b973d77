# One corner's libraries alone, so that no other corner's delays reach the
# timing of a view. They are read in the order that sign-off reads them.
proc read_corner_libraries {corner} {
    set platform $::env(PLATFORM_DIR)
    set kit [string toupper $corner]
    foreach vt $::env(PNR_VT) {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$release
        }
    }
    foreach ram {fakeram_256x128 fakeram7_2048x39 fakeram7_256x256} {
        read_liberty $platform/lib/NLDM/$ram.lib
    }
    read_liberty $::env(SENSOR_DIR)/thermal_sensor_$corner.lib
}
