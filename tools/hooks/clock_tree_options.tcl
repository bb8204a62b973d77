lappend clock_tree_options -max_skew $clock_skew_target -max_slew $clock_slew_target

# The tree is built on wires priced by the kit's extraction rules. The
# layer values of setRC.tcl, by which the layout tool prices clock nets
# whatever set_wire_rc -clock says, missed the extracted clock arrivals of a
# routed tree by -16 to +20 ps (1st to 99th percentile), the rules by -5 to +17.
set_extraction_rules_file $::platform/rcx_patterns.rules
