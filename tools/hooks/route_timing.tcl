# worst late path of each register and port on extracted wires, split into logic, wire and skew
report_failing_paths -format tsv -slack_max 0.1 -scene func -file $::env(FLOW_BUILD)/reports/route_failing_func.tsv
report_failing_paths -format tsv -slack_max 0.1 -scene shift -file $::env(FLOW_BUILD)/reports/route_failing_shift.tsv
