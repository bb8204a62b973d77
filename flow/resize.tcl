source [file join [file dirname [info script]] common.tcl]
open_stage 5_stitch
estimate_parasitics -placement

# port buffers, then slew, load and fanout, which gives scan_en its tree
buffer_ports
repair_design
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$tie] 0]
}

# setup repair on ideal clocks
repair_timing -setup

hook resize
save_stage 6_resize
