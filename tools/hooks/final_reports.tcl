report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $::pnr/reports/final_failing_paths.tsv
