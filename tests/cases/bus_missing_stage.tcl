# a station that the netlist does not hold
set segments {
  {input_broadcast  reg:u_input.port_data*  reg:u_input.relay_data*}
}
