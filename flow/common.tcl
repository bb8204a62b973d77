set platform $::env(PLATFORM_DIR)
set pnr $::env(PNR_DIR)
set rams {fakeram_256x128 fakeram7_2048x39 fakeram7_256x256}
set vt_tags {RVT R LVT L SLVT SL}

proc hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

proc read_physical_views {} {
    global platform rams vt_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(PNR_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach ram $rams {
        read_lef $platform/lef/$ram.lef
    }
    read_lef $::env(SENSOR_LEF)
}

# SS for setup and FF for hold, with the typical SRAM views in both
proc read_timing_views {} {
    global platform rams
    define_corners ss ff
    foreach {corner kit sensor} [list ss SS $::env(SENSOR_LIB_SS) ff FF $::env(SENSOR_LIB_FF)] {
        foreach vt $::env(PNR_VT) {
            foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$release
            }
        }
        foreach ram $rams {
            read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
        }
        read_liberty -corner $corner $sensor
    }
}

proc read_constraints {} {
    global platform
    foreach sdc $::env(PNR_SDC) {
        read_sdc $sdc
    }
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

proc open_stage {name} {
    global pnr
    read_timing_views
    read_db $pnr/$name.odb
    read_constraints
}

# cells that the steps add get their supplies before each save
proc save_stage {name} {
    global pnr
    global_connect
    check_supply_pins
    write_db $pnr/$name.odb.tmp
    file rename -force $pnr/$name.odb.tmp $pnr/$name.odb
}

# every instance has both supplies on a net
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
    }
}
