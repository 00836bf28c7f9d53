source flow/settings.tcl
source flow/eco_settings.tcl
read_layouts
read_libraries
read_db $build/eco/scc.odb

# release 1.1's routed database without its fill, which the ECO places again around the new cells
remove_fillers
write_db $eco_build/start/scc.odb
write_def $eco_build/start/scc.def

set cells [open $start_cell_list w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $cells [$inst getName]
}
close $cells
