source flow/settings.tcl
dict set corner_tags tt TT
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set report_file $::env(CLOCK_REPORT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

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

# insertion delay by stage, walked through the routed netlist from the clock's source port. Each stage ends at a
# boundary: the multiplexer's inputs, its output, the root buffer's output, each level of clock gates (clock
# pin, then gated output) and the register or memory clock pins.
proc is_buffer {master} {
  regexp {^(BUF|INV|HB)} $master
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc stage_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    return ""
  }
  set late [get_property $sta_pin arrival_max_rise]
  set early [get_property $sta_pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

proc record_boundary {key inst pin buffers} {
  global boundaries untimed
  set arrival [stage_arrival $inst $pin]
  if {$arrival eq ""} {
    incr untimed
    return ""
  }
  dict lappend boundaries $key [list $arrival $buffers]
  return $arrival
}

# state: source (before the multiplexer), root (after it), or a gate level, 0 for the trunk
proc walk_clock {net state buffers gate} {
  global visited gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set level [expr {[string is integer $state] ? $state : 0}]

    if {[[$inst getMaster] isBlock]} {
      record_boundary memory $inst $pin $buffers
      continue
    }
    if {[string match ICG* $master]} {
      record_boundary [list gate_in [expr {$level + 1}]] $inst CLK $buffers
      record_boundary [list gate_out [expr {$level + 1}]] $inst GCLK 0
      dict set gates [$inst getName] [list $inst [expr {$level + 1}] {}]
      walk_clock [[$inst findITerm GCLK] getNet] [expr {$level + 1}] 0 [$inst getName]
      continue
    }
    if {$pin eq "CLK"} {
      set arrival [record_boundary [list leaves $level] $inst CLK $buffers]
      if {$arrival ne "" && $gate ne ""} {
        set entry [dict get $gates $gate]
        lset entry 2 end+1 [concat $arrival [location $inst]]
        dict set gates $gate $entry
      }
      continue
    }
    set is_mux [expr {$state eq "source" && ![is_buffer $master]}]
    if {$is_mux} {
      record_boundary mux_in $inst $pin $buffers
    }
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1

    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs $output
      }
    }
    if {[is_buffer $master]} {
      if {$state eq "root"} {
        record_boundary root $inst Y 1
        dict set ::root_buffers [$inst getName] $inst
        set next_state 0
        set next_buffers 0
      } else {
        set next_state $state
        set next_buffers [expr {$buffers + 1}]
      }
    } elseif {$is_mux} {
      # the first other cell on the way is the clock multiplexer
      foreach output $outputs {
        record_boundary mux_out $inst [[$output getMTerm] getName] 0
      }
      dict set ::muxes [$inst getName] $inst
      set next_state root
      set next_buffers 0
    } else {
      set next_state $state
      set next_buffers [expr {$buffers + 1}]
    }
    foreach output $outputs {
      walk_clock [$output getNet] $next_state $next_buffers $gate
    }
  }
}

proc stage_line {label key} {
  global boundaries
  if {![dict exists $boundaries $key]} {
    return [format "%-24s %6s" $label none]
  }
  set arrivals {}
  set counts {}
  foreach item [dict get $boundaries $key] {
    lappend arrivals [lindex $item 0]
    lappend counts [lindex $item 1]
  }
  lassign [summary $arrivals] first mean last
  set counts [lsort -integer $counts]
  set fewest [lindex $counts 0]
  set most [lindex $counts end]
  set buffers [expr {$fewest == $most ? $fewest : "$fewest-$most"}]
  format "%-24s %6d %8.1f %8.1f %8.1f %8s" $label [llength $arrivals] $first $mean $last $buffers
}

proc clock_breakdown {report prefix clock} {
  global boundaries untimed visited gates muxes root_buffers
  set boundaries {}
  set untimed 0
  set visited {}
  set gates {}
  set muxes {}
  set root_buffers {}
  set block [ord::get_db_block]
  set ports {}
  foreach source [get_property [get_clocks $clock] sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock $clock has no source port in the layout"
    }
    lappend ports $port
    walk_clock [$port getNet] source 0 ""
  }

  puts $report "$prefix: insertion by stage, arrival at the end of each stage (ps) and buffers in it"
  puts $report [format "%s:   %-24s %6s %8s %8s %8s %8s" $prefix stage pins first mean last buffers]
  set rows [list {pin to multiplexer} mux_in multiplexer mux_out {root buffer} root]
  set levels {}
  dict for {key items} $boundaries {
    if {[lindex $key 0] in {gate_in leaves}} {
      lappend levels [lindex $key 1]
    }
  }
  foreach level [lsort -integer -unique $levels] {
    if {$level == 0} {
      continue
    }
    set above [expr {$level == 1 ? "trunk" : "below gates [expr {$level - 1}]"}]
    lappend rows "$above to gates $level" [list gate_in $level] "gates $level" [list gate_out $level]
  }
  foreach level [lsort -integer -unique $levels] {
    set label [expr {$level == 0 ? "leaves without gate" : "leaves below gates $level"}]
    lappend rows $label [list leaves $level]
  }
  lappend rows {memory clock pins} memory
  foreach {label key} $rows {
    puts $report "$prefix:   [stage_line $label $key]"
  }
  if {$untimed > 0} {
    puts $report "$prefix: $untimed pins of the network without a rising arrival"
  }

  # where the root cells and the gates sit
  set port [lindex $ports 0]
  set box [$port getBBox]
  set dbu [$block getDefUnits]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {kind cells} [list multiplexer $muxes {root buffer} $root_buffers] {
    dict for {name inst} $cells {
      lassign [location $inst] x y
      puts $report [format "%s: %s %s (%s) at %.1f %.1f um, %.1f um from the pin %s" $prefix $kind $name \
        [[$inst getMaster] getName] $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$port getName]]
    }
  }
  foreach name [lsort [dict keys $gates]] {
    lassign [dict get $gates $name] inst level registers
    lassign [location $inst] x y
    set name [string map {\\ {}} $name]
    if {[llength $registers] == 0} {
      puts $report [format "%s: gate %s at %.1f %.1f um, clock %.1f ps, no registers" $prefix $name $x $y \
        [stage_arrival $inst CLK]]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set arrivals {}
    foreach register $registers {
      lassign $register arrival register_x register_y
      lappend arrivals $arrival
      set sum_x [expr {$sum_x + $register_x}]
      set sum_y [expr {$sum_y + $register_y}]
    }
    set center_x [expr {$sum_x / [llength $registers]}]
    set center_y [expr {$sum_y / [llength $registers]}]
    lassign [summary $arrivals] first mean last
    puts $report [format "%s: gate %s, level %d, at %.1f %.1f um, clock %.1f ps, %d registers at %.1f to %.1f ps, %.1f um from their centre" \
      $prefix $name $level $x $y [stage_arrival $inst CLK] [llength $registers] $first $last \
      [expr {abs($x - $center_x) + abs($y - $center_y)}]]
  }

  set registers 0
  dict for {key items} $boundaries {
    if {[lindex $key 0] eq "leaves"} {
      incr registers [llength $items]
    }
  }
  return $registers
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

  # core clock targets, judged at the slow corner only
  if {$mode eq "func" && $corner eq "ss" && $clock eq "clk"} {
    set latest [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
    set skew [expr {$last - $first}]
    puts $report [format "%s %s %s: latest register %s at %.1f ps after the pin, limit %.1f ps; skew %.1f ps, limit %.1f ps" \
      $mode $corner $clock $latest $last $insertion_limit $skew $skew_limit]
    if {$last > $insertion_limit} {
      lappend failures [format "%s %s %s: latest register %s at %.1f ps after the pin (limit %.1f ps)" \
        $mode $corner $clock $latest $last $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s %s %s: skew %.1f ps (limit %.1f ps)" $mode $corner $clock $skew $skew_limit]
    }
  }
  if {[llength $memory_arrivals] > 0} {
    lassign [summary $memory_arrivals] memory_first memory_mean memory_last
    puts $report [format "%s %s %s: %d memory clock pins, insertion %.1f to %.1f ps" \
      $mode $corner $clock [llength $memory_arrivals] $memory_first $memory_last]
  }
  set walked [clock_breakdown $report "$mode $corner $clock" $clock]
  if {$walked != [dict size $arrivals]} {
    error "$clock: the walk from the clock pin reached $walked registers of [dict size $arrivals]"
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
