source [file join [file dirname [info script]] views_libs.tcl]
source [file join [file dirname [info script]] views_ports.tcl]
set corner $::env(VIEW_CORNER)

# the block as one cell of its model in a wrapper that only passes the ports
read_corner_libraries $corner
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design hie_wrapper

# Clocks, uncertainty, drivers, loads and the block's derates on all cells,
# as the plain constraints give them and as a parent would set them. The
# model's check arcs already hold the derated paths inside the block, but
# its clock-to-output arcs do not, so the derate must reach the model cell.
set environment [open $::env(VIEW_SDC)]
while {[gets $environment line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load) } $line]
            || [regexp {^set_timing_derate -(early|late) \S+$} $line]} {
        eval $line
    }
}
close $environment

# The reset pins keep their bound of one period with the clock latency left
# out and no hold check. The model cannot hold that exception, so the wrapper
# takes it from the constraints, as a parent must on the block's pins.
set environment [open $::env(VIEW_SDC)]
set statements [string map [list "\\\n" " "] [read $environment]]
close $environment
foreach line [split $statements \n] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[} $line]
            && ![regexp -- {-to |-through |get_clocks|get_pins|get_cells} $line]} {
        eval $line
        puts "views: $line"
    }
}

# each port's delay as the flat timing counted it from the clock port
set table [open $::env(VIEW_FLAT_PORTS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] port direction clock setup hold late early
    if {$clock eq ""} {
        continue
    }
    foreach bound {max min} value [list $late $early] {
        if {$value ne ""} {
            set_${direction}_delay -clock $clock -$bound $value [get_ports $port]
        }
    }
}
close $table

write_port_table $::env(VIEW_PORTS_OUT)
