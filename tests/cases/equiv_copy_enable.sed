# engine 0's register clock gate copy for region tile_0_0_1 takes the enable of engine 1's gate (net28270 in run 15)
# refused at: engine[0].u_engine.u_clock_gate.u_icg_tile_0_0_1
/ \\engine\[0\]\.u_engine\.u_clock_gate\.u_icg_tile_0_0_1 /,/;/s/\.ENA([^()]*)/.ENA(net28270)/
