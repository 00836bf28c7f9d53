source flow/settings.tcl
open_stage $build/scan_stitch/scc.odb $func_sdc
set reports $build/place

# a buffer at every port that switches, then design rules and legal places
buffer_ports
estimate_parasitics -placement
repair_design_rules
detailed_placement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt

write_db $build/place/scc.odb
write_def $build/place/scc.def
