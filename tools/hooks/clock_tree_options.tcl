lappend clock_tree_options -max_skew $clock_skew_target -max_slew $clock_slew_target
