# times in ps, loads in fF

# clocks
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21.3 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_mode and scan_en are held low in functional use, which selects clk and ring_clk at the clock
# multiplexers, lets both reset synchronizers work and keeps every scan flop on its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low as well. The clock multiplexers are mapped with a consensus term, so a free scan_clk
# would be timed as a clock gating check against clk and ring_clk.
set_case_analysis 0 [get_ports scan_clk]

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

# input link
set core [at_mean_arrival clk]
set link_inputs [get_ports {in_valid in_data[*] in_pos[*]}]
set_input_delay {*}$core -max 320 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs -add_delay
set_output_delay {*}$core -max 320 [get_ports in_credit]
set_output_delay {*}$core -min 0 [get_ports in_credit] -add_delay

# output stream
set_input_delay {*}$core -max 285 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready] -add_delay
set stream_outputs [get_ports {out_tvalid out_tdata[*] out_tlast}]
set_output_delay {*}$core -max 285 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs -add_delay

# scan ports
# scan_clk, scan_in and scan_out have no function in this mode and the chains hold core flops at both ends,
# so these ports get 40% of the clk period outside.
set scan_budget [expr {0.4 * 709}]
set scan_inputs [get_ports {scan_clk scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs -add_delay
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}] -add_delay

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs -add_delay
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs -add_delay

# resets
# rst_n is asserted asynchronously and released through the two-stage synchronizer in the clk domain,
# so no edge of clk relates to it. The bound keeps the wire from the pin to the synchronizer within a cycle.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs any hold miss on the release
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted asynchronously and released through its own synchronizer in the ring_clk domain.
# The bound keeps the wire from the pin to the synchronizer within a ring cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# the synchronizer absorbs any hold miss on the release
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# Every bit that crosses passes a two-flop synchronizer or is a holding register kept stable until a
# synchronized handshake qualifies it. The clocks have no fixed phase, so setup is bounded by one core period
# regardless of the clock trees, which keeps held data ahead of its handshake. Scan links between the two
# domains are covered too.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the receiving synchronizer or the handshake makes any hold relation between the unrelated clocks void
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
