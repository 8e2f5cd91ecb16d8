# worst late path of each register and port, split into logic, wire and skew
report_failing_paths -format tsv -slack_max 0.5 -scene func -file $::env(FLOW_BUILD)/reports/place_failing_func.tsv
report_failing_paths -format tsv -slack_max 0.5 -scene shift -file $::env(FLOW_BUILD)/reports/place_failing_shift.tsv
