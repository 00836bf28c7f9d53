# laypnr's own options, which the layout scripts take through variables of flow/settings.tcl

# repair_design leaves nets under case analysis (scan_en) alone unless told
set repair_design_options {-case_ports}

# the clock arms stay on the upper signal layers
proc trunk_layers {nets} {
  set_net_routing -layers M6-M7 $nets
  puts "clock arms: [llength $nets] nets held to M6-M7"
}
