name,figure,value
scc,bench_credit_stall_cycles,0
scc,bench_cycles_per_block,32
scc,bench_engines,8
scc,bench_pass_cycles_per_row,613.8
scc,bench_pass_frame_margin,-16
scc,bench_pass_row_cycles,850
scc,bench_pass_row_margin,-6
scc,block_interval_norm,256
scc,cell_area_um2,17125.4
scc,core_area_um2,121049
scc,die_area_um2,124136
scc,excepted_endpoints,306
scc,exceptions,16
scc,hold_slack_ns,0.006783
scc,max_delays_ns,5.709
scc,period_ns,0.709
scc,power_mw,180.887
scc,setup_slack_ns,0.011925
scc,synth_cells,92499
scc,timed_endpoints,204942
scc,wire_length_um,1.08301e+06
scc-eco,bench_credit_stall_cycles,0
scc-eco,bench_cycles_per_block,32
scc-eco,bench_engines,8
scc-eco,bench_pass_cycles_per_row,613.8
scc-eco,bench_pass_frame_margin,-16
scc-eco,bench_pass_row_cycles,850
scc-eco,bench_pass_row_margin,-6
scc-eco,block_interval_norm,256
scc-eco,cell_area_um2,17276.3
scc-eco,core_area_um2,121049
scc-eco,die_area_um2,124136
scc-eco,excepted_endpoints,450
scc-eco,exceptions,16
scc-eco,hold_slack_ns,0.006783
scc-eco,max_delays_ns,5.709
scc-eco,period_ns,0.709
scc-eco,power_mw,181.248
scc-eco,setup_slack_ns,0.012619
scc-eco,synth_cells,94128
scc-eco,timed_endpoints,206482
scc-eco,wire_length_um,1.10339e+06
