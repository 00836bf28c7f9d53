source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set report_file $::env(CLOCK_REPORT)

# one mode at one corner, so that every arrival is that corner's
read_layouts
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $database
source $platform/setRC.tcl
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc [dict get {func constraints/scc_func.sdc shift constraints/scc_shift.sdc} $mode]

# a planted fault for the check's bad input
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
  source $::env(CLOCK_FAULT)
}

proc midway {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

# registers on port paths: the first register after an input, the last before an output
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name output
  }
}

set report [open $report_file w]
set failures {}
set clocks [dict get {func {clk ring_clk} shift {scan_clk}} $mode]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]

  # register and memory clock pins of this clock
  set arrivals {}
  set memory_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[string match ICG* [get_name $cell]]} {
      continue
    }
    if {[string match fake* [get_name $cell]]} {
      lappend memory_arrivals [midway $pin]
    } else {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] [midway $pin]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no register on $clock"
  }
  lassign [summary [dict values $arrivals]] first mean last
  puts $report [format "%s %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $mode $corner $clock [dict size $arrivals] $first $last $mean [expr {$last - $first}]]
  if {[llength $memory_arrivals] > 0} {
    lassign [summary $memory_arrivals] memory_first memory_mean memory_last
    puts $report [format "%s %s %s: %d memory clock pins, insertion %.1f to %.1f ps" \
      $mode $corner $clock [llength $memory_arrivals] $memory_first $memory_last]
  }

  # port registers against the mean
  set count 0
  set worst 0.0
  set worst_name ""
  dict for {name side} $port_registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    incr count
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  if {$count == 0} {
    error "no port register on $clock"
  }
  puts $report [format "%s %s %s: %d port registers, largest offset from the mean %+.1f ps at %s, limit %.1f ps" \
    $mode $corner $clock $count $worst $worst_name $limit]
  if {abs($worst) > $limit} {
    lappend failures [format "%s %s %s: port register %s at %+.1f ps from the mean (limit %.1f ps)" \
      $mode $corner $clock $worst_name $worst $limit]
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures] > 0} {
  error "clock check failed: [join $failures {; }]"
}
