source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
open_stage 7_dpl

# clock wire estimate
set_clock_wire_rc
estimate_parasitics -placement

# Tree cells and targets. The SRAM and sensor clock pins stay on their nets:
# the tree builder gives each its own buffer at the pin and balances it with
# the registers, whereas taking them off and hanging them on leaves afterwards
# doubled the leaf slews (runs/route-clock-tree.rst).
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_target 30
set clock_slew_target 60
set_cts_config -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 -distance_between_buffers 80

set clock_tree_options {}
hook clock_tree_options
clock_tree_synthesis {*}$clock_tree_options

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_port_constraints
set_propagated_clock [all_clocks]
set_clock_wire_rc
estimate_parasitics -placement
report_tree $pnr/reports/clock_tree.rpt

hook clock_tree
save_stage 8_cts
