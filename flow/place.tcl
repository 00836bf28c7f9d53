source flow/settings.tcl
open_stage $build/scan_swap/scc.odb $func_sdc

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/global_place/scc.odb
write_def $build/global_place/scc.def
