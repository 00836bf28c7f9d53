# laypnr's own options, which the layout scripts take through variables of flow/settings.tcl

# repair_design leaves nets under case analysis (scan_en) alone unless told
set repair_design_options {-case_ports}

# hold repair at the global route stage pads only the ends under the margin
set route_hold_options {-hold_missed_only}
