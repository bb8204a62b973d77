check_run {clocked timed power_grid}
