source flow/settings.tcl
open_stage $build/scan_swap/scc.odb $func_sdc

# the first placement shows where each station register goes inside its region, where it is then fixed, and the
# second places the rest around the stations
global_placement -timing_driven -density $place_density
source flow/station_regions.tcl
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/global_place/scc.odb
write_def $build/global_place/scc.def
