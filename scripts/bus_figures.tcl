source flow/settings.tcl
set corner $::env(BUS_CORNER)
set database $::env(BUS_DATABASE)
set output $::env(BUS_OUTPUT)

read_layouts
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/scc_func.sdc
source $platform/setRC.tcl
read_spef $::env(BUS_SPEF)
set block [ord::get_db_block]

# each segment: path, from, to; a stage is ports (port:), register outputs (reg:) or memory pins (macro:)
set segments {
  {input_broadcast  port:in_data*                       reg:u_input.port_data*}
  {input_broadcast  reg:u_input.port_data*              reg:u_input.trunk_data*}
  {input_broadcast  reg:u_input.trunk_data*             reg:u_input.column*.station_data*}
  {input_broadcast  reg:u_input.column*.station_data*   reg:engine*.u_engine.u_reader.write_data*}
  {input_broadcast  reg:engine*.u_engine.u_reader.write_data* macro:engine*.u_engine.u_reader.u_buffer.u_macro/wd_in*}
  {credit_return    reg:u_input.credit_beat*            reg:u_input.in_credit*}
  {credit_return    reg:u_input.in_credit*              port:in_credit}
  {slot_state       reg:engine*.u_engine.u_reader.slot_busy* reg:u_input.busy_station*}
  {slot_state       reg:u_input.busy_station*           reg:u_input.busy_seen*}
  {feature_records  reg:engine*.u_engine.rec_data*      reg:u_collect.station_data*}
  {feature_records  reg:u_collect.station_data*         reg:u_labeler.u_queue.storage*}
  {label_map        reg:u_labeler.u_label_map.request_data* reg:u_labeler.u_label_map.station_data*}
  {label_map        reg:u_labeler.u_label_map.station_data* macro:u_labeler.u_label_map.g_macro*.u_sram.u_macro/wd_in*}
  {label_map        macro:u_labeler.u_label_map.g_macro*.u_sram.u_macro/rd_out* reg:u_labeler.u_label_map.return_data*}
  {output           reg:u_labeler.u_output_pass.out_data* reg:u_output.skid*}
  {output           reg:u_output.skid*                  reg:u_output.port_data*}
  {output           reg:u_output.port_data*             port:out_tdata*}
}

# launch and capture pins of a stage
proc stage_pins {stage side} {
  lassign [split $stage :] kind pattern
  switch $kind {
    port {
      set pins [get_ports $pattern]
    }
    macro {
      set pins [get_pins $pattern]
    }
    reg {
      set cells [get_cells $pattern]
      if {$side eq "from"} {
        set pins [get_pins -of_objects $cells -filter "direction == output"]
      } else {
        set pins [get_pins -of_objects $cells -filter "name == D"]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "bus plan: no pins for $stage"
  }
  return $pins
}

proc wire_lengths {net_names} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set lengths {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {[llength $last] == 2 && $layer ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
          dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        }
        set last [lrange $point 0 1]
      }
    }
  }
  return $lengths
}

# a segment list of another run, or the bad input of tests/cases
if {[info exists ::env(BUS_SEGMENTS)] && $::env(BUS_SEGMENTS) ne ""} {
  source $::env(BUS_SEGMENTS)
}

set table [open $output w]
puts $table [join {path from to endpoints setup_ps hold_ps slew_ps repeaters layers} "\t"]
foreach segment $segments {
  lassign $segment path from to
  set starts [stage_pins $from from]
  set ends [stage_pins $to to]

  # the cone between the stages: its nets and the repeaters on them
  set cone [get_fanout -from $starts -pin_levels 40]
  set end_names {}
  foreach pin $ends {
    dict set end_names [get_full_name $pin] 1
  }
  set nets {}
  set repeaters {}
  set reached 0
  foreach pin $cone {
    if {[dict exists $end_names [get_full_name $pin]]} {
      incr reached
    }
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set cell [get_name [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        dict set repeaters [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  if {$reached == 0} {
    error "bus plan: $from does not reach $to"
  }

  set setup ""
  set hold ""
  set slew 0.0
  foreach pin $ends {
    set max_slack [get_property $pin slack_max]
    set min_slack [get_property $pin slack_min]
    if {$max_slack ne "" && ($setup eq "" || $max_slack < $setup)} {
      set setup $max_slack
    }
    if {$min_slack ne "" && ($hold eq "" || $min_slack < $hold)} {
      set hold $min_slack
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  set layers {}
  dict for {layer length} [wire_lengths [dict keys $nets]] {
    lappend layers [format "%s:%.0f" $layer $length]
  }
  puts $table [join [list $path $from $to $reached [format %.1f $setup] [format %.1f $hold] [format %.1f $slew] \
    [dict size $repeaters] [join [lsort $layers] " "]] "\t"]
  puts "bus plan: $path $from -> $to, $reached endpoints, setup [format %.1f $setup] ps"
}
close $table
