set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build build/scc
set threads 8
set_thread_count $threads

# libraries
set vts {R L}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
  lappend vts SL
}
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeram7_2048x39 fakeram_256x64 fakeram_256x128}

proc read_libraries {} {
  global platform lib_dir vts macro_masters
  foreach vt $vts {
    set name [dict get {R RVT L LVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_220122.lib.gz]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_layouts {} {
  global platform vts macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# a stage starts from the checkpoint of the one before
proc open_stage {checkpoint sdc} {
  read_layouts
  read_libraries
  read_db $checkpoint
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

set func_sdc constraints/scc_func.sdc
set shift_sdc constraints/scc_shift.sdc

# floorplan
set site asap7sc7p5t
set utilization 0.62
set width_over_height 1.5
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_y_grid 2.16
set macro_halo 2.0
set channel 10.0
set output_strip 18.0
set top_strip 11.0
set control_height 60.0
set engine_columns 2
set engines_per_column 4
set engine_width 79.0
set upper_memories_x 160.0
set upper_memories_y 170.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# memory instances by name
set engine_pattern {engine\D*?(\d+)}
set bank_pattern {bank\D*?(\d+)}
set region_table_pattern {region_table\D*?(\d+)}
set label_map_pattern {label_map\D*?(\d+)}

# pins
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set control_pins_x_end 150.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.45
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# power grid
set rail_width 0.018
set strap_pitch 10.8
set top_strap_width 1.6

# scan
set scan_enable_port scan_en
set synchronizer_first_stage {\.stage1(\\?\[\d+\\?\])?(\$.*)?$}
set scan_clock clk
set serpentine_band 10.8
set scan_enable_tile 30.0
set scan_enable_region 120.0
set scan_enable_leaf_loads 32
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
set feed_strap_step 4
set feed_pitch 43.2
