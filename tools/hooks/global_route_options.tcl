set_opt_config -area_per_period 20
