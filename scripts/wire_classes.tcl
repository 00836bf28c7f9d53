source flow/settings.tcl
set_thread_count 1
set ::clock_tree_built 1
set database $::env(WIRE_DATABASE)
set work $::env(WIRE_WORK)
set plan doc/bus_plan

# the library copies of timing_liberty go to this run's own folder, since the database may be another build's
file mkdir $work
set build $work

read_layouts
foreach file [corner_libraries ss] {
  read_liberty $file
}
read_db $database
read_sdc $func_sdc
if {[info exists ::env(WIRE_FAULT)] && $::env(WIRE_FAULT) ne ""} {
  source $::env(WIRE_FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the router's totals, from the last log that reports them
set router_total ""
set router_layers {}
foreach log $::env(WIRE_ROUTER_LOGS) {
  if {![file readable $log]} {
    error "wire classes: no router log $log"
  }
  set input [open $log]
  set text [read $input]
  close $input
  set totals [regexp -all -inline -line {^Total wire length = (\d+) um\.$} $text]
  if {[llength $totals] == 0} {
    continue
  }
  set router_total [lindex $totals end]
  set router_log $log
  set router_layers {}
  set last [string last "Total wire length = " $text]
  foreach {line layer length} [regexp -all -inline -line {^Total wire length on LAYER (\S+) = (\d+) um\.$} [string range $text $last end]] {
    dict set router_layers $layer $length
  }
}
if {$router_total eq ""} {
  error "wire classes: no router total in $::env(WIRE_ROUTER_LOGS)"
}

# bus plan tables
proc read_table {file} {
  set input [open $file]
  set header {}
  set rows {}
  foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "wire classes: $file: [llength $fields] fields where the header has [llength $header]: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $input
  return $rows
}

set stations {}
foreach row [read_table $plan/stations.tsv] {
  dict set stations "[dict get $row path] [dict get $row station]" $row
}

proc station_pins {station side} {
  set patterns [dict get $station pattern]
  switch [dict get $station kind] {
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
      error "wire classes: station [dict get $station station] has kind [dict get $station kind]"
    }
  }
  if {[llength $pins] == 0} {
    error "wire classes: no pins for [dict get $station path] [dict get $station station] ($patterns)"
  }
  return $pins
}

# bus segments: the nets of the pins that lie both in the fanout of the launching station and in the fanin of
# the capturing one, as the bus figures take them; a net of two segments goes to the first
set bus_nets {}
foreach segment [read_table $plan/segments.tsv] {
  set path [dict get $segment path]
  set name "$path [dict get $segment from] -> [dict get $segment to]"
  foreach side {from to} {
    set key "$path [dict get $segment $side]"
    if {![dict exists $stations $key]} {
      error "wire classes: $name names no station $key"
    }
  }
  set starts [station_pins [dict get $stations "$path [dict get $segment from]"] from]
  set ends [station_pins [dict get $stations "$path [dict get $segment to]"] to]
  set backward {}
  foreach pin [concat $ends [get_fanin -to $ends -pin_levels 40]] {
    dict set backward [get_full_name $pin] 1
  }
  set count 0
  foreach pin [concat $starts [get_fanout -from $starts -pin_levels 40]] {
    if {![dict exists $backward [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
      error "wire classes: $name, net [get_full_name $net] is not in the database"
    }
    if {![dict exists $bus_nets [$db_net getName]]} {
      dict set bus_nets [$db_net getName] $name
      incr count
    }
  }
  if {$count == 0} {
    error "wire classes: $name has no net"
  }
}

# routed length of a net by layer, from its wire's paths; vias and patches add none
proc wire_length {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode \
      $odb::dbWireDecoder_END_DECODE {
        break
      } \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] == 2} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths $layer $step
        }
        set last $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT - \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM - \
      $odb::dbWireDecoder_RULE {
      } \
      default {
        # a branch from a junction or a virtual wire starts at a point the decoder does not give again
        error "wire classes: net [$net getName] has wire opcode $opcode, which is not read"
      }
  }
  return $lengths
}

# loads of a net, through repeaters: clock pins, scan inputs, scan enables, scan outputs and other pins
set repeater_masters {^(BUF|HB|INV|CKINV)}
set memory_clock_pins_pattern "^([join $memory_clock_pins |])$"

proc load_kind {iterm} {
  global repeater_masters memory_clock_pins_pattern
  set mterm [$iterm getMTerm]
  set master [$mterm getMaster]
  set pin [$mterm getName]
  if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [regexp $memory_clock_pins_pattern $pin])} {
    return clock
  }
  if {[regexp {^(SDF|ICG)} [$master getName]] && $pin eq "SE"} {
    return enable
  }
  if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
    return link
  }
  if {[regexp $repeater_masters [$master getName]] && $pin eq "A"} {
    return repeater
  }

  # the clock multiplexers are mapped to plain logic cells, whose output is a clock net
  if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return clock_logic
      }
    }
  }
  return other
}

set loads_memo {}
proc net_loads {net} {
  global loads_memo
  set name [$net getName]
  if {[dict exists $loads_memo $name]} {
    return [dict get $loads_memo $name]
  }
  dict set loads_memo $name {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      continue
    }
    dict set kinds [expr {[string match {scan_out*} [$bterm getName]] ? "link" : "other"}] 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [load_kind $iterm]
    if {$kind ne "repeater"} {
      dict set kinds $kind 1
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} {
      dict set kinds other 1
      continue
    }
    foreach kind [net_loads $output] {
      dict set kinds $kind 1
    }
  }
  set kinds [lsort [dict keys $kinds]]
  dict set loads_memo $name $kinds
  return $kinds
}

proc driver_name {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return "port"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return "none"
}

proc clock_driver {net} {
  switch -regexp -- [driver_name $net] {
    {^port$} {return port}
    {^ICG} {return "clock gate"}
    {^(BUF|INV|CKINV)} {return "tree buffer"}
    default {return "clock logic"}
  }
}

# a clock net is driven by a clock port or by a cell that takes a clock net in
proc clock_source_fault {net} {
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return "clock net [$net getName] has no driver"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return "clock net [$net getName] is driven by [$driver getName], which takes no clock net in"
}

# every net by class
set classes {bus clock scan other}
set faults {}
set totals {}
set layer_totals {}
set net_counts {}
set detail_totals {}
set detail_counts {}
set net_classes {}
set output [open $::env(WIRE_OUTPUT).new w]
puts $output [join {net class detail driver loads length_um} "\t"]
foreach net [$block getNets] {
  set name [$net getName]
  set type [$net getSigType]
  if {[$net isSpecial] || $type in {POWER GROUND}} {
    if {[$net getWire] ne "NULL"} {
      lappend faults "supply net $name has signal wire"
    }
    continue
  }
  if {$type ni {SIGNAL CLOCK}} {
    lappend faults "net $name has type $type"
    continue
  }
  set lengths [wire_length $net]
  set length 0
  dict for {layer part} $lengths {
    incr length $part
  }
  set loads [net_loads $net]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL" && $pins > 1} {
    lappend faults "net $name joins $pins pins with no wire"
    continue
  }
  if {$length > 0 && [llength $loads] == 0} {
    lappend faults "net $name has wire and no load"
    continue
  }

  set detail ""
  if {$type eq "CLOCK"} {
    set class clock
    set detail [clock_driver $net]
    if {[dict exists $bus_nets $name]} {
      lappend faults "clock net $name is on bus segment [dict get $bus_nets $name]"
      continue
    }
    set data [lsearch -all -inline -not -regexp $loads {^clock(_logic)?$}]
    if {[llength $data] > 0} {
      lappend faults "clock net $name reaches [join $data { and }] pins"
      continue
    }
    set fault [clock_source_fault $net]
    if {$fault ne ""} {
      lappend faults $fault
      continue
    }
  } elseif {"clock" in $loads} {
    lappend faults "net $name reaches a clock pin but is not a clock net"
    continue
  } elseif {[dict exists $bus_nets $name]} {
    set class bus
    set detail [dict get $bus_nets $name]
  } elseif {$loads eq "link" || $loads eq "enable"} {
    set class scan
    set detail $loads
  } else {
    set class other
    if {"link" in $loads || "enable" in $loads} {
      set detail "with scan loads"
    }
  }

  if {$detail eq ""} {
    set detail plain
  }
  dict set net_classes $name $class
  dict incr totals $class $length
  dict incr net_counts $class
  dict incr detail_totals [list $class $detail] $length
  dict incr detail_counts [list $class $detail]
  dict for {layer part} $lengths {
    dict incr layer_totals "$class $layer" $part
  }
  if {$length > 0} {
    puts $output [join [list $name $class $detail [driver_name $net] [join $loads ,] [format %.3f [expr {$length / double($dbu)}]]] "\t"]
  }
}
close $output

if {[llength $faults] > 0} {
  puts "wire classes: [llength $faults] nets not classified"
  foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
  }
  file delete $::env(WIRE_OUTPUT).new
  exit 1
}
file rename -force $::env(WIRE_OUTPUT).new $::env(WIRE_OUTPUT)

# scan links: the distance from the flop or port that launches each link to the scan input or scan output it
# reaches, through repeaters, which shows how far the chain order strays from placement
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc link_source {net} {
  global repeater_masters
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [center [$bterm getBBox]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $repeater_masters [[$inst getMaster] getName]]} {
      return [link_source [[$inst findITerm A] getNet]]
    }
    return [center [$inst getBBox]]
  }
  error "wire classes: scan link net [$net getName] has no driver"
}

set links 0
set link_spans {}
set longest 0
set link_ends {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "wire classes: scan input of [$inst getName] is open"
  }
  lappend link_ends [list $net [center [$inst getBBox]]]
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    lappend link_ends [list [$bterm getNet] [center [$bterm getBBox]]]
  }
}
foreach end $link_ends {
  lassign $end net point
  lassign [link_source $net] x y
  set span [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  incr links
  dict incr link_spans [dict get $net_classes [$net getName]] $span
  set longest [expr {max($longest, $span)}]
}

# table by class and layer
set layers {}
dict for {key part} $layer_totals {
  lappend layers [lindex $key 1]
}
set layers [lsort -dictionary -unique $layers]
puts "wire classes: $database"
puts [format "%-8s %8s %12s %7s  %s" class nets wire_um share [join [lmap layer $layers {format %9s $layer}] " "]]
set sum 0
foreach class $classes {
  if {![dict exists $totals $class]} {
    dict set totals $class 0
    dict set net_counts $class 0
  }
  incr sum [dict get $totals $class]
}
foreach class $classes {
  set cells {}
  foreach layer $layers {
    set part [expr {[dict exists $layer_totals "$class $layer"] ? [dict get $layer_totals "$class $layer"] : 0}]
    lappend cells [format %9.0f [expr {$part / double($dbu)}]]
  }
  puts [format "%-8s %8d %12.1f %6.2f%%  %s" $class [dict get $net_counts $class] [expr {[dict get $totals $class] / double($dbu)}] \
    [expr {100.0 * [dict get $totals $class] / $sum}] [join $cells " "]]
}

puts ""
puts [format "%-8s %-44s %8s %12s" class detail nets wire_um]
foreach class $classes {
  foreach key [lsort -index 1 [dict keys $detail_totals]] {
    if {[lindex $key 0] eq $class} {
      puts [format "%-8s %-44s %8d %12.1f" $class [lindex $key 1] [dict get $detail_counts $key] \
        [expr {[dict get $detail_totals $key] / double($dbu)}]]
    }
  }
}
puts ""
set link_span 0
dict for {class span} $link_spans {
  incr link_span $span
}
puts [format "scan links: %d, %.1f um from launch to scan input, longest %.1f um" $links [expr {$link_span / double($dbu)}] \
  [expr {$longest / double($dbu)}]]
foreach class $classes {
  if {[dict exists $link_spans $class]} {
    puts [format "scan links on %s nets: %.1f um" $class [expr {[dict get $link_spans $class] / double($dbu)}]]
  }
}

# the classes must add up to the router's own totals, whole and by layer, within its rounding to 1 um
set status 0
set total_um [expr {$sum / double($dbu)}]
puts [format "total    %21.1f, router %d um in %s" $total_um $router_total $router_log]
if {abs($total_um - $router_total) > 1.0} {
  puts "FAIL total: classes give [format %.1f $total_um] um, the router $router_total um"
  set status 1
}
foreach layer $layers {
  set part 0
  foreach class $classes {
    if {[dict exists $layer_totals "$class $layer"]} {
      incr part [dict get $layer_totals "$class $layer"]
    }
  }
  set part_um [expr {$part / double($dbu)}]
  if {![dict exists $router_layers $layer]} {
    puts "FAIL $layer: [format %.1f $part_um] um, the router gives no figure"
    set status 1
  } elseif {abs($part_um - [dict get $router_layers $layer]) > 1.0} {
    puts "FAIL $layer: classes give [format %.1f $part_um] um, the router [dict get $router_layers $layer] um"
    set status 1
  }
}
exit $status
