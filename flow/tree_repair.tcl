source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree.tcl]
open_tree_stage 8_order -placement

# slew and load on the new clock nets, then setup at SS and hold at both
# corners. The hold margin covers what routing and extraction take from the
# placement estimate.
set hold_margin 15
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# legalize the tree and the repair cells, and mend what that cost
detailed_placement
estimate_parasitics -placement
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

check_scan_enable 64
report_tree $pnr/reports/clock_tree_repaired.rpt

hook tree_repair
save_stage 9_repair
