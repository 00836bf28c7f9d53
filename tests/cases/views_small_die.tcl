set die_width 300.000
set die_height 200.000
set block_x 29.970
set block_y 29.970
set notch {247.374 247.320 460.458 318.330}
set site asap7sc7p5t
