source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design hie
read_constraints
check_setup -verbose

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# outline, macros, keep-outs and pins from the generator
source $pnr/floorplan/floorplan_generated.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
place_floorplan_macros
place_floorplan_blockages

# every macro fixed, R0 or MY, inside the core and on the site grid
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        error "macro $name is off the site grid"
    }
}
place_floorplan_pins
place_floorplan_regions

# rows stop at the sensor keep-out, so that no tap lands inside it
lassign [lmap value $sensor_keepout {ord::microns_to_dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set pieces [list [$box xMin] [expr {min($keep_x0, [$box xMax])}] [expr {max($keep_x1, [$box xMin])}] [$box xMax]]
    odb::dbRow_destroy $row
    foreach {x0 x1} $pieces suffix {w e} {
        set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($x1 - $x0) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$suffix $site $x0 $y $orient HORIZONTAL $sites $site_width
        }
    }
}

# taps every 25 um, rows kept 1.08 um off the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo

hook floorplan
save_stage 1_floorplan
