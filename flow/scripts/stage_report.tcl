# Stage figures for the run table

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes fast -format end -group_path_count 3
