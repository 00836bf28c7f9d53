source flow/settings.tcl
set ::clock_tree_built 1
open_scenes $build/global_route/scc.odb
set block [ord::get_db_block]
set reports $build/route

read_guides $build/global_route/scc.guide
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -verbose 1

# fill, then every new cell on the supplies
filler_placement $fill_masters
connect_supplies
check_placement

# nets with two or more pins and no wire
set unrouted [open $reports/unrouted.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts $unrouted [$net getName]
  }
}
close $unrouted

# checkpoint before extraction, which drops the router's patches
write_db $build/route/scc.odb
write_def $build/route/scc.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/route/scc.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/scc.spef
read_spef $reports/scc.spef

source scripts/clock_report.tcl
foreach mode {func shift} {
  set_mode $mode
  foreach corner $corners {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    foreach side {max min} {
      report_checks -path_delay $side -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
        -format end > $reports/violations_${mode}_${corner}_$side.rpt
      report_checks -path_delay $side -scenes $scene -format slack_only > $reports/slack_${mode}_${corner}_$side.rpt
    }
  }
  report_wns > $reports/wns_$mode.rpt
  report_tns > $reports/tns_$mode.rpt
  report_worst_slack -min > $reports/hold_$mode.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/worst_paths_$mode.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_paths_$mode.rpt
}
set_mode func
report_worst_slack -max
report_worst_slack -min
