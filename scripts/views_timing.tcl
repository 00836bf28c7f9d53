source flow/settings.tcl
set side $::env(VIEWS_CHECK_SIDE)
set mode $::env(VIEWS_CHECK_MODE)
set corner $::env(VIEWS_CHECK_CORNER)
set views $::env(VIEWS_CHECK_VIEWS)
set trial $::env(VIEWS_CHECK_TRIAL)
set output $::env(VIEWS_CHECK_OUTPUT)
set model [expr {$mode eq "func" ? "scc_$corner" : "scc_${mode}_$corner"}]
set clocks [dict get {func {clk ring_clk} shift {scan_clk}} $mode]

# one corner a session, beside other runs
set_thread_count 4
suppress_message STA 1212
read_layouts
dict set corner_tags tt TT
foreach file [corner_libraries [string tolower $corner]] {
  read_liberty $file
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# worst slack through a pin and its latest and earliest arrival, or "-" where nothing is timed. A pin that
# reaches no check has no required time, and its slack reads as minus the arrival for max and the arrival for min.
proc figures {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach side {max min} {
    set arrivals {}
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path ne "NULL" && $path ne ""} {
        lappend arrivals [expr {[$path arrival] * 1e12}]
      }
    }
    if {[llength $arrivals]} {
      dict set arrival $side [tcl::mathfunc::$side {*}$arrivals]
    }
  }
  set row {}
  foreach side {max min} sign {-1 1} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e6 || ([dict exists $arrival $side] && abs($slack - $sign * [dict get $arrival $side]) < 0.005)} {
      lappend row -
    } else {
      lappend row [format %.2f $slack]
    }
  }
  foreach side {max min} {
    lappend row [expr {[dict exists $arrival $side] ? [format %.2f [dict get $arrival $side]] : "-"}]
  }
  return $row
}

proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {[$path arrival] * 1e12}
}

set report [open $output w]
puts $report "# $side $mode $corner"

if {$side eq "flat"} {
  read_verilog $views/scc.v
  link_design scc
  read_spef $views/scc.spef

  set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  set ::clock_tree_built 1
  read_sdc $sdc
  # a load set after the parasitics is timed right only once they are read again
  read_spef $views/scc.spef
  sta::worst_slack_cmd max

  # reference registers of the port budgets; the constraints' procedure keeps its choice only in OpenSTA, and
  # elsewhere gives the same register when asked again
  set references {}
  if {[array exists ::clock_arrival::chosen]} {
    foreach {key pin} [array get ::clock_arrival::chosen] {
      dict set references [lindex [split $key ,] 0] $pin
    }
  } else {
    foreach clock $clocks {
      set words [at_mean_arrival $clock]
      set index [lsearch $words -reference_pin]
      if {$index >= 0} {
        dict set references $clock [lindex $words $index+1]
      }
    }
  }
  dict for {clock pin} $references {
    puts $report [format "reference\t%s\t%s\t%.2f\t%.2f" $clock [get_full_name $pin] [clock_arrival $pin min] \
      [clock_arrival $pin max]]
  }

  # insertion at the register and memory clock pins; clock gates are no sinks
  foreach clock $clocks {
    set driven [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set early [tcl::mathfunc::min {*}[lmap pin $driven {clock_arrival $pin min}]]
    set late [tcl::mathfunc::max {*}[lmap pin $driven {clock_arrival $pin max}]]
    set slew [tcl::mathfunc::max {*}[lmap pin $driven {get_property $pin slew_max_rise}]]
    puts $report [format "clock_pin\t%s\t%.2f\t%.2f\t%.2f" $clock $early $late $slew]
    foreach kind {register memory} {
      set arrivals {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {[string match ICG* $cell] || ([string match fake* $cell] != ($kind eq "memory"))} {
          continue
        }
        lappend arrivals [list [clock_arrival $pin min] [clock_arrival $pin max]]
      }
      if {![llength $arrivals]} {
        continue
      }
      set middles [lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}}]
      puts $report [format "insertion\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $clock $kind [llength $arrivals] \
        [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]] \
        [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
    }
  }
  set pins [lmap port [get_ports *] {sta::get_port_pin $port}]
} elseif {$side eq "model"} {
  read_lef $views/scc.lef
  read_liberty $views/$model.lib
  read_verilog $trial/scc_alone.v
  link_design scc_alone
  read_sdc $views/$model.sdc

  # inputs are read at the block's pin, where their checks end, and outputs at the port
  set pins {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      lappend pins [get_pins u_scc/[get_full_name $port]]
    } else {
      lappend pins [sta::get_port_pin $port]
    }
  }
} else {
  read_lef $views/scc.lef
  read_liberty $views/$model.lib
  read_verilog $trial/trial_$mode.v
  link_design scc_trial
  source $trial/floorplan.tcl

  # the die holds the block with a margin all round; the block keeps its place and the notch stays free
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set instance [$block findInst u_scc]
  $instance setOrigin [expr {round($block_x * $dbu)}] [expr {round($block_y * $dbu)}]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts $report [format "block\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $die_width $die_height \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  flush $report

  # top clock pins on the south edge, each below the block's pin that it drives
  set m5 [[ord::get_db_tech] findLayer M5]
  set x [expr {round($core_margin * $dbu)}]
  foreach term [$block getBTerms] {
    set mterm [[$instance getMaster] findMTerm [$term getName]]
    if {$mterm ne "NULL" && $mterm ne ""} {
      set center [expr {[$box xMin] + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]
    } else {
      set center [incr x [expr {round($dbu)}]]
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $m5 [expr {$center - 12}] 0 [expr {$center + 12}] 84
    $pin setPlacementStatus PLACED
  }

  create_blockage -region [list {*}$notch]
  global_placement -density 0.5
  detailed_placement
  check_placement
  write_def [file rootname $output].def

  # nothing but the block in the notch or past the die
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  set in_notch 0
  set outside_die 0
  foreach inst [$block getInsts] {
    if {$inst eq $instance} {
      continue
    }
    set cell [$inst getBBox]
    set x0 [expr {double([$cell xMin]) / $dbu}]
    set y0 [expr {double([$cell yMin]) / $dbu}]
    set x1 [expr {double([$cell xMax]) / $dbu}]
    set y1 [expr {double([$cell yMax]) / $dbu}]
    if {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0} {
      incr in_notch
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_width || $y1 > $die_height} {
      incr outside_die
    }
  }
  puts $report "placement\t[llength [$block getInsts]]\t$in_notch\t$outside_die"

  source $platform/setRC.tcl
  estimate_parasitics -placement
  read_sdc $trial/trial_${mode}_$corner.sdc
  puts $report "worst_slack\t[ps [sta::worst_slack_cmd max]]\t[ps [sta::worst_slack_cmd min]]"
  set pins [get_pins u_scc/*]
}

# the figures read stored arrivals and required times, so the design is timed first
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach pin $pins {
  set name [get_full_name $pin]
  regsub {^u_scc/} $name {} name
  # clock and supply pins carry no data figure
  if {$name in {clk ring_clk scan_clk VDD VSS}} {
    continue
  }
  puts $report [join [list port $name [sta::pin_direction $pin] {*}[figures $pin]] \t]
}
close $report
