source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.24 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.48 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.48 -offset 8.0

# V6 and V8 arrays need wider cut pitches than the defaults to pass the kit's deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply stripes on M4 meet the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# sensor supply stripes on M5 meet the M6 straps
define_pdn_grid -name sensor -macro -cells {thermal_sensor} -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen

# every shape joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

hook pdn
save_stage 2_pdn
