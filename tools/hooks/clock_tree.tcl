# Clock nets are laid first by both routers and kept near their own span.
# Routed without this, seven leaf nets in the crowded corner of the west
# banks ran 2.3 to 4.7 times their span and made the last 12 ps of skew.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
        continue
    }
    set box [$net getTermBBox]
    set_net_routing -max_length [expr {1.5 * ([$box dx] + [$box dy]) / 1000.0 + 10}] [$net getName]
}

check_run -allow {{STA-9764:8 unconstrained endpoint(s), first ahb_burst[0]}} {clocked}
