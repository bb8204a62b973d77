report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $::pnr/reports/failing_paths.tsv
check_run {clocked timed power_grid placement}
