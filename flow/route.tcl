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

# the routers time their nets, so the constraints are read before routing. Read again here, they choose the port
# budgets' reference pins from the extracted clock arrivals, as in a session that reads the parasitics first.
read_constraints

source scripts/clock_report.tcl
report_scenes $reports
report_modes $reports
report_worst_slack -max
report_worst_slack -min
