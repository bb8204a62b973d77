lappend clock_tree_options -max_skew $clock_skew_target -max_slew $clock_slew_target

# The tree is built on wires priced by the kit's extraction rules. The
# layer values of setRC.tcl, by which the layout tool prices clock nets
# whatever set_wire_rc -clock says, missed the extracted clock arrivals of a
# routed tree by -16 to +20 ps (1st to 99th percentile), the rules by -5 to +17.
set_extraction_rules_file $::platform/rcx_patterns.rules

# Every clock gate is a leaf of the tree and drives its registers itself. The
# tree builder had put a root buffer under each gate copy, so that a gated
# register sat three cells below the last common buffer and the free ones one;
# it delayed the free ones to match, and the tree stage gave 362 to 408 ps
# and 46 ps of skew against 325 to 354 ps and 29 ps with the gates as leaves.
set leaf_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_gates [string map {[ \\[ ] \\]} [$inst getName]]
    }
}
set_cts_config -leaf_gates [get_cells $leaf_gates]
