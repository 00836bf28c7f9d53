source flow/settings.tcl
set_thread_count 3
set corner $::env(BUS_CORNER)
set database $::env(BUS_DATABASE)
set output $::env(BUS_OUTPUT)
set plan doc/bus_plan
if {[info exists ::env(BUS_PLAN)] && $::env(BUS_PLAN) ne ""} {
  set plan $::env(BUS_PLAN)
}

read_layouts
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $database
source $platform/setRC.tcl
read_spef $::env(BUS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/scc_func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# plan tables
proc read_table {file} {
  set channel [open $file]
  set header {}
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

set station_table $plan/stations.tsv
if {[info exists ::env(BUS_STATIONS)] && $::env(BUS_STATIONS) ne ""} {
  set station_table $::env(BUS_STATIONS)
}
set stations {}
foreach row [read_table $station_table] {
  dict set stations "[dict get $row path] [dict get $row station]" $row
}
set segments [read_table $plan/segments.tsv]

# launch and capture pins
proc station_pins {station side} {
  set kind [dict get $station kind]
  set patterns [dict get $station pattern]
  switch $kind {
    port {
      set pins [get_ports -quiet $patterns]
    }
    pins {
      set pins [get_pins -quiet $patterns]
    }
    register {
      set cells [get_cells -quiet $patterns]
      if {$side eq "from"} {
        set pins [get_pins -quiet -of_objects $cells -filter "direction == output"]
      } else {
        set pins [get_pins -quiet -of_objects $cells -filter "name == D"]
      }
    }
    default {
      error "bus plan: station [dict get $station station] has kind $kind"
    }
  }
  if {[llength $pins] == 0} {
    error "bus plan: no pins for [dict get $station path] [dict get $station station] ($kind $patterns)"
  }
  return $pins
}

proc box_um {box} {
  set dbu $::dbu
  format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# pin shape
proc pin_box {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    return [[$block findBTerm [get_full_name $pin]] getBBox]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
}

proc is_memory {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

# routed pieces of a net
proc wire_pieces {net} {
  set dbu $::dbu
  set pieces {}
  if {[$net getWire] eq "NULL"} {
    return $pieces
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
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2 && $layer ne "" && $point ne $last} {
        lappend pieces [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $layer [expr {[lindex $last 0] / double($dbu)}] \
          [expr {[lindex $last 1] / double($dbu)}] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
      }
      set last $point
    }
  }
  return $pieces
}

set geometry ""
if {[info exists ::env(BUS_GEOMETRY)] && $::env(BUS_GEOMETRY) ne ""} {
  set geometry [open $::env(BUS_GEOMETRY) w]
}
set memory_members {}

set table [open $output w]
puts $table [join {path from to starts ends setup_ps hold_ps slew_ps slew_pin memory_slew_ps memory_slew_pin repeaters \
  inverters buffers hold_buffers} "\t"]
foreach segment $segments {
  set path [dict get $segment path]
  set from [dict get $stations "$path [dict get $segment from]"]
  set to [dict get $stations "$path [dict get $segment to]"]
  set name "$path [dict get $segment from] -> [dict get $segment to]"
  set starts [station_pins $from from]
  set ends [station_pins $to to]

  # only pins both reached from the launch pins and leading to the capture pins belong to the segment, which
  # leaves out scan branches and side loads
  set fanout [concat $starts [get_fanout -from $starts -pin_levels 40]]
  set forward {}
  foreach pin $fanout {
    dict set forward [get_full_name $pin] 1
  }
  set backward {}
  foreach pin [concat $ends [get_fanin -to $ends -pin_levels 40]] {
    dict set backward [get_full_name $pin] 1
  }
  set cone {}
  foreach pin $fanout {
    if {[dict exists $backward [get_full_name $pin]]} {
      dict set cone [get_full_name $pin] $pin
    }
  }
  set reached {}
  foreach pin $ends {
    if {[dict exists $forward [get_full_name $pin]]} {
      lappend reached $pin
    }
  }
  set launching {}
  foreach pin $starts {
    if {[dict exists $backward [get_full_name $pin]]} {
      lappend launching $pin
    }
  }
  if {[llength $reached] == 0} {
    error "bus plan: $name, no capture pin is reached"
  }

  # repeaters and nets
  set repeaters {}
  set nets {}
  dict for {pin_name pin} $cone {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend nets [get_full_name $net] $pin
    }
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      set master [get_name [get_lib_cells -quiet -of_objects $cell]]
      if {[regexp {^(HB|BUF|INV|CKINV)} $master -> kind]} {
        dict set repeaters [get_full_name $cell] [dict get {HB hold BUF buffer INV inverter CKINV inverter} $kind]
      }
    }
  }
  set counts {inverter 0 buffer 0 hold 0}
  dict for {cell kind} $repeaters {
    dict incr counts $kind
  }

  # slack and transition
  set setup ""
  set hold ""
  foreach pin $reached {
    set max_slack [get_property $pin slack_max]
    set min_slack [get_property $pin slack_min]
    if {$max_slack ne "" && ($setup eq "" || $max_slack < $setup)} {
      set setup $max_slack
    }
    if {$min_slack ne "" && ($hold eq "" || $min_slack < $hold)} {
      set hold $min_slack
    }
  }
  set slew {cell {0.0 -} memory {0.0 -}}
  dict for {pin_name pin} $cone {
    set pin_slew [get_property $pin slew_max]
    set kind [expr {[is_memory $pin] ? "memory" : "cell"}]
    if {$pin_slew ne "" && $pin_slew > [lindex [dict get $slew $kind] 0]} {
      dict set slew $kind [list $pin_slew $pin_name]
    }
  }
  if {$setup eq ""} {
    set setup NaN
  }
  if {$hold eq ""} {
    set hold NaN
  }
  puts $table [join [list $path [dict get $segment from] [dict get $segment to] [llength $launching] [llength $reached] \
    [format %.1f $setup] [format %.1f $hold] [format %.1f [lindex [dict get $slew cell] 0]] [lindex [dict get $slew cell] 1] \
    [format %.1f [lindex [dict get $slew memory] 0]] [lindex [dict get $slew memory] 1] [dict size $repeaters] \
    [dict get $counts inverter] [dict get $counts buffer] [dict get $counts hold]] "\t"]
  puts "bus plan: $name, [llength $reached] capture pins, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

  if {$geometry eq ""} {
    continue
  }
  set key "$path\t[dict get $segment from]\t[dict get $segment to]"
  dict for {net_name pins} $nets {
    foreach pin $pins {
      puts $geometry "terminal\t$key\t$net_name\t[box_um [pin_box $pin]]"
    }
    foreach piece [wire_pieces [$block findNet $net_name]] {
      puts $geometry "wire\t$key\t$net_name\t$piece"
    }
  }
  foreach {station side pins} [list $from from $launching $to to $reached] {
    if {[dict get $station kind] eq "pins"} {
      foreach pin $pins {
        dict set memory_members "[dict get $station path] [dict get $station station]" [get_full_name $pin] $pin
      }
    }
  }
}
close $table

# station members
# memory pins are listed only where the path uses them, since the memories' upper data bits are tied low
if {$geometry ne ""} {
  dict for {key station} $stations {
    set kind [dict get $station kind]
    set prefix "member\t[dict get $station path]\t[dict get $station station]"
    puts $geometry "station\t[dict get $station path]\t[dict get $station station]\t$kind\t[dict get $station pattern]"
    if {$kind eq "register"} {
      foreach cell [get_cells -quiet [dict get $station pattern]] {
        puts $geometry "$prefix\t[get_full_name $cell]\t[box_um [[$block findInst [get_full_name $cell]] getBBox]]"
      }
    } elseif {$kind eq "port"} {
      foreach port [get_ports -quiet [dict get $station pattern]] {
        puts $geometry "$prefix\t[get_full_name $port]\t[box_um [pin_box $port]]"
      }
    } elseif {[dict exists $memory_members $key]} {
      dict for {pin_name pin} [dict get $memory_members $key] {
        puts $geometry "$prefix\t$pin_name\t[box_um [pin_box $pin]]"
      }
    }
  }
  close $geometry
}
