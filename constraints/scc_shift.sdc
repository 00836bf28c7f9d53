# times in ps, loads in fF

# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_mode selects scan_clk at both clock multiplexers and holds the reset synchronizers released for the
# whole test.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so this mode times the chains, the capture paths and the scan_en net itself at every
# scan flop's SE pin and every clock gate's SE pin. The chip changes scan_en between shift and capture, and
# the net is timed nowhere else. Each gate's enable is then ENA or SE, checked at its clock pin, and the gated
# clocks pass both edges.
# clk and ring_clk are held low for the whole shift. The clock multiplexers are mapped with a consensus term,
# so a free functional clock would be timed as a clock gating check against scan_clk.
set_case_analysis 0 [get_ports {clk ring_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have only a typical view, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_2048x39 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_2048x39 */fakeram_256x64 */fakeram_256x128}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set budget [expr {0.4 * 10000}]

# every port but the shift clock; clk and ring_clk end at the clock multiplexers here
set inputs [get_ports {clk ring_clk rst_n ring_rst_n scan_mode scan_en scan_in[*] in_valid in_data[*] in_pos[*] out_tready ring_in_valid ring_in_data[*]}]
set_input_delay {*}$scan -max $budget $inputs
set_input_delay {*}$scan -min 0 $inputs -add_delay
set outputs [all_outputs]
set_output_delay {*}$scan -max $budget $outputs
set_output_delay {*}$scan -min 0 $outputs -add_delay
