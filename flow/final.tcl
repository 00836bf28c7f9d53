source flow/settings.tcl
read_layouts
read_libraries
read_db $build/eco/scc.odb

write_db $build/final/scc.odb
write_def $build/final/scc.def

# the netlist for the equivalence check, without fill and taps
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/final/scc.v
