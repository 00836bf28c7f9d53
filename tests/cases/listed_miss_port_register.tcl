# refused with: not covered: FAIL func ss clk: port register u_input.port_data[39]$_DFF_P_
# the late input port register of clock-check-bad, a miss that no covers row of the clock check takes
source tests/cases/clock_late_port_register.tcl
