source flow/settings.tcl
source flow/eco_settings.tcl
read_layouts
read_libraries
read_db $eco_build/repair/scc.odb

write_db $eco_build/final/scc.odb
write_def $eco_build/final/scc.def

# the netlist for the equivalence check, without fill and taps
write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_build/final/scc.v
