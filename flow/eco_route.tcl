source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
open_scenes $eco_build/change/scc.odb
set block [ord::get_db_block]
set reports $eco_build/route
hold_start_cells

# the nets that the change stage made or changed
set nets {}
set input [open $eco_build/change/touched.txt]
foreach name [split [string trim [read $input]] "\n"] {
  dict set nets $name 1
}
close $input
set input [open $eco_build/change/cells.txt]
foreach line [split [string trim [read $input]] "\n"] {
  set inst [$block findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
close $input
puts "eco route: [dict size $nets] nets to route again"

# the edits were saved by the change stage, so each of these nets is connected again inside this session for the
# incremental router to take it up, and its old wire goes
global_route -start_incremental
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -verbose 1
set_thread_count $threads
release_start_cells

set unrouted [open $reports/unrouted.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts $unrouted [$net getName]
  }
}
close $unrouted

write_db $eco_build/route/scc.odb
write_def $eco_build/route/scc.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/scc.spef
read_spef $reports/scc.spef
read_constraints
report_scenes $reports
report_modes $reports
