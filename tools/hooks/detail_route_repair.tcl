repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin -extract_args $route_extract_args
