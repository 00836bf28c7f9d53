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

# from the clock tree on, a stage times both modes at the slow and the fast corner
set corners {ss ff}
set corner_tags {ss SS ff FF}
set library_dates {SEQ 220123.lib AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz}

proc corner_libraries {corner} {
  global lib_dir vts macro_masters corner_tags library_dates
  set files {}
  foreach vt $vts {
    set name [dict get {R RVT L LVT SL SLVT} $vt]
    dict for {group date} $library_dates {
      lappend files $lib_dir/asap7sc7p5t_${group}_${name}_[dict get $corner_tags $corner]_nldm_$date
    }
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc open_scenes {checkpoint} {
  global corners func_sdc shift_sdc
  read_layouts
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $checkpoint
  read_sdc -mode func $func_sdc

  # the shift scenes stand before the constraints, so that port budgets find their corners
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  read_sdc -mode shift $shift_sdc
  set_mode func
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# delays set against the ideal clocks would stay beside the new ones, so they go first
proc read_constraints {} {
  foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
  }
  read_sdc -mode func $::func_sdc
  read_sdc -mode shift $::shift_sdc
  set_mode func
}

# design rules on the scan_en tree: case analysis holds the net constant in every mode, and a constant net carries
# no transition, so repair would not see the slew of its long wires unless the case is lifted for the repair
proc repair_design_rules {} {
  global repair_design_options scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design {*}$repair_design_options
  set_case_analysis 0 [get_ports $scan_enable_port]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# options that only the layout tool in use knows, from the tool layer
set repair_design_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

set func_sdc constraints/scc_func.sdc
set shift_sdc constraints/scc_shift.sdc

# floorplan, on the die, rows and pins of flow/outline.json
set core_margin 2.16
set site_width 0.054
set macro_y_grid 2.16
set macro_halo 2.0
set channel 10.0
set back_to_back_gap 0.432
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
set feed_pad_offsets {-6.0 -2.0 2.0 6.0}
set dense_grid_macro fakeregfile_64x64

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set memory_clock_pins {clk wclk rclk}
set memory_gate_cell ICGx8DC_ASAP7_75t_L
set hold_margin 5

# routing
set routing_adjustment 0.25
set route_hold_margin 2
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set route_threads 8

# eco
set eco_rounds 3
