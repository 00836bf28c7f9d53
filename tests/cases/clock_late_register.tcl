# refused with: func ss clk: latest register u_labeler.u_region_find.root_video[6]$_DFFE_PP_ at
# a clock wire that reaches one register of the region find step 300 ps late
set pin [get_pins {u_labeler.u_region_find.root_video[6]$_DFFE_PP_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 300
