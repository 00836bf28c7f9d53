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

# OpenSTA turns off a clock gate's CLK to GCLK arc without a condition, the only arc with a rising edge, wherever
# it finds the condition of another arc between the same pins to be 1. The open-gate arc (ENA + !ENA * SE) carries
# only the falling edge, and its condition is 1 once SE or ENA is held at 1, so the registers behind such a gate
# would get no rising edge. No mode holds SE at 1 since shift leaves scan_en free, but a gate whose enable is held
# at 1 would still lose its edge. The sessions read a copy of the library without that one condition, and an open
# gate then passes both edges as the cell does. The closed-gate arc keeps its condition.
set gate_libraries {}

proc timing_liberty {file} {
  global build gate_libraries
  if {[dict exists $gate_libraries $file]} {
    return [dict get $gate_libraries $file]
  }
  set input [open $file]
  set text [read $input]
  close $input
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  set open_gate {(timing_type : combinational_fall;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
  set dropped [regsub -all $open_gate $text {\1} text]
  if {$gates == 0 || $dropped != $gates} {
    error "$file: $gates clock gates, but $dropped open-gate conditions on a falling CLK to GCLK arc"
  }

  # each session writes its own copy and moves it in place, so that sessions side by side never read half a file
  set copy $build/liberty/[file tail $file]
  file mkdir $build/liberty
  set output [open $copy.[pid] w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.[pid] $copy
  dict set gate_libraries $file $copy
  return $copy
}

proc read_libraries {} {
  global platform lib_dir vts macro_masters
  foreach vt $vts {
    set name [dict get {R RVT L LVT SL SLVT} $vt]
    read_liberty [timing_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib]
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

# from the clock tree on, a stage times every mode at the slow and the fast corner
set corners {ss ff}
set corner_tags {ss SS ff FF}
set library_dates {SEQ 220123.lib AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz}

proc corner_libraries {corner} {
  global lib_dir vts macro_masters corner_tags library_dates
  set files {}
  foreach vt $vts {
    set name [dict get {R RVT L LVT SL SLVT} $vt]
    dict for {group date} $library_dates {
      set file $lib_dir/asap7sc7p5t_${group}_${name}_[dict get $corner_tags $corner]_nldm_$date
      if {$group eq "SEQ"} {
        set file [timing_liberty $file]
      }
      lappend files $file
    }
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# func scenes take the corners' own names
proc scene {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

proc mode_scenes {mode} {
  lmap corner $::corners {scene $mode $corner}
}

proc read_modes {} {
  foreach mode $::modes {
    read_sdc -mode $mode [dict get $::mode_constraints $mode]
  }
  set_mode func
}

# every scene stands before the constraints, so that port budgets find their corners. Parasitics, where given, go
# first too, as in sign-off, because a port budget counts from the clock arrival at a reference pin that the
# constraints choose when they are read.
proc open_scenes {checkpoint {parasitics ""}} {
  global corners modes
  read_layouts
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $checkpoint
  set_mode func
  foreach mode [lrange $modes 1 end] {
    set_mode $mode
    foreach corner $corners {
      define_scene [scene $mode $corner] -mode $mode -liberty [corner_libraries $corner]
    }
  }
  set_mode func
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$parasitics ne ""} {
    read_spef $parasitics
  }
  read_modes
}

# delays set earlier would stay beside the new ones, so they go first
proc read_constraints {} {
  foreach mode $::modes {
    set_mode $mode
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
  }
  read_modes
}

# worst slack and total negative slack of a mode over its own scenes, since report_worst_slack and report_tns take
# every scene of the session
proc mode_slack {mode side} {
  set scenes [mode_scenes $mode]
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $total
}

proc write_line {file line} {
  set output [open $file w]
  puts $output $line
  close $output
}

proc report_modes {reports} {
  foreach mode $::modes {
    set_mode $mode
    set scenes [mode_scenes $mode]
    lassign [mode_slack $mode max] setup setup_total
    lassign [mode_slack $mode min] hold
    write_line $reports/wns_$mode.rpt [format "wns max %.2f" [expr {min(0.0, $setup)}]]
    write_line $reports/tns_$mode.rpt [format "tns max %.2f" $setup_total]
    write_line $reports/hold_$mode.rpt [format "worst slack min %.2f" $hold]
    check_setup -verbose > $reports/check_setup_$mode.rpt
    report_checks -path_delay max -scenes $scenes -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/worst_paths_$mode.rpt
    report_checks -path_delay min -scenes $scenes -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_paths_$mode.rpt
  }
  set_mode func
}

# every miss and the worst slack of each group, by mode, corner and side
proc report_scenes {reports} {
  foreach mode $::modes {
    set_mode $mode
    foreach corner $::corners {
      foreach side {max min} {
        report_checks -path_delay $side -scenes [scene $mode $corner] -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
          -format end > $reports/violations_${mode}_${corner}_$side.rpt
        report_checks -path_delay $side -scenes [scene $mode $corner] -format slack_only > $reports/slack_${mode}_${corner}_$side.rpt
      }
    }
  }
  set_mode func
}

# design rules on the scan_en tree: the func constraints hold the net constant, and a constant net carries no
# transition, so repair would not see the slew of its long wires unless the case is lifted for the repair. Placement
# reads only the func constraints; shift leaves the net free.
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
set route_hold_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

set func_sdc constraints/scc_func.sdc
set shift_sdc constraints/scc_shift.sdc
set capture_sdc constraints/scc_capture.sdc
set modes {func shift capture}
set mode_constraints [dict create func $func_sdc shift $shift_sdc capture $capture_sdc]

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

# station regions: the bus plan's station registers stay in their regions from global placement on
set station_table doc/bus_plan/stations.tsv
set station_region_table doc/bus_plan/regions.tsv
set station_register_masters {^(DFF|SDF)}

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
set clock_port_name clk
set ring_clock_port_name ring_clk
# register gates copied by region at the centre of their registers, at most this many registers a copy
set register_gate_cell ICGx4_ASAP7_75t_L
set gate_group_most 250
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set memory_clock_pins {clk wclk rclk}
set memory_gate_cell ICGx8DC_ASAP7_75t_L
# how far each memory group is clocked ahead of its registers at the fast corner (ps), from run 12's slack into it
set memory_ahead {block_buffer 50 histogram_bank 25 region_table 35 label_map 65 previous_row 55 resolved_class 35}
set memory_ahead_tolerance 5.0
# the find loop runs between the region-table macros, so they share one clock
set memory_shared_groups {region_table}
set memory_rounds 12
set hold_margin 5

# routing
set routing_adjustment 0.25
set route_hold_margin 2
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set route_threads 8

# eco
set eco_rounds 3
