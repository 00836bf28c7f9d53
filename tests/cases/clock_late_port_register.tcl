# a clock wire that reaches one input port register 150 ps late
set pin [get_pins {u_input.port_data[39]$_DFF_P_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 150
