report_failing_paths -format tsv -slack_max 0.36 -file $::build/reports/place.failing.tsv
