source flow/settings.tcl
set ::clock_tree_built 1
open_scenes $build/cts/scc.odb
set block [ord::get_db_block]
set reports $build/global_route

# first route, judged before any repair
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
foreach mode $modes {
  lassign [mode_slack $mode max] setup
  lassign [mode_slack $mode min] hold
  puts [format "first route %s: setup %.2f, hold %.2f" $mode $setup $hold]
}

# repair on the routed estimates, then route the changes
global_route -start_incremental
repair_design_rules
repair_timing -setup
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
# ends that already meet the margin get no padding (route_hold_options from the tool layer): in run 15 that padding
# was 2,178 buffers on 788 ends, most at scan inputs, and the ECO stage mends what detailed routing leaves
repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_options
set hold_buffers [open $reports/hold_buffers.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    puts $hold_buffers "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $hold_buffers
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

check_antennas -report_file $reports/antenna.rpt
report_modes $reports
report_worst_slack -max
report_worst_slack -min

write_guides $build/global_route/scc.guide
write_db $build/global_route/scc.odb
write_def $build/global_route/scc.def
