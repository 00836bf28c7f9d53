source flow/settings.tcl
open_scenes $build/place/scc.odb
set block [ord::get_db_block]
set reports $build/cts

# each memory clock pin has a clock gate of its own, which waits off the tree, remembered by the net of its clock
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend memory_gates [list $iterm $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "clock tree: [llength $memory_gates] memory clock gates held off the tree"

# trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# each memory gate is placed at its clock pin and driven from the net above the leaf of its clock nearest to it,
# so the memory is clocked about as early as a register there. A memory clock pin loads as much as fifty registers,
# so the gate is sized up to drive it.
proc is_tree_buffer {inst} {
  expr {[[$inst getMaster] getName] in [concat $::clock_buffers $::clock_root_buffer]}
}

proc leaf_nets {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    }
  }
  if {[llength $leaves] == 0} {
    return [list $net]
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set memory_gate_master [[ord::get_db] findMaster $memory_gate_cell]
foreach item $memory_gates {
  lassign $item iterm gate source_name
  set source [$block findNet $source_name]
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $source] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # the net that feeds the chosen leaf, or the clock source where there is no tree
  set feed $source
  set driver [$best getFirstOutput]
  if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  $gate swapMaster $memory_gate_master
  [$gate findITerm CLK] connect $feed
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "memory clock: %s/%s through %s from %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$gate getName] [$feed getName] [expr {$best_distance / 1000.0}]]
}
connect_supplies
detailed_placement
puts "clock tree: [llength $memory_gates] memory clock gates on the tree"

# scan chains again, each in the order of the clock leaves of its flops, so that neighbours in a chain share a leaf
# and shift needs fewer hold buffers; each chain keeps its flops and its two ends
proc next_in_chain {net {inverted 0} {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc remove_unread_buffer {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_unread_buffer $input
}

set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set inst [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$inst ne "" && [llength $members] <= [llength [$block getInsts]]} {
    lappend members $inst
    set inst [next_in_chain [[$inst findITerm QN] getNet]]
  }
  if {[llength $members] < 3} {
    error "scan chain $chain has [llength $members] flops"
  }

  set groups {}
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat [lindex $members 0] {*}[dict values $groups] [lindex $members end]]

  set previous [[[lindex $order 0] findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      remove_unread_buffer $old
      incr reordered
    }
    set previous [[$inst findITerm QN] getNet]
  }
  puts "scan chain $chain: [llength $members] flops on [dict size $groups] clock leaves"
}
puts "scan reorder: $reordered scan inputs moved"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup, then hold at both corners
repair_timing -setup
detailed_placement
estimate_parasitics -placement
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [open $reports/hold_buffers.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    puts $hold_buffers "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $hold_buffers
detailed_placement
check_placement

estimate_parasitics -placement
source scripts/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_modes $reports

write_db $build/cts/scc.odb
write_def $build/cts/scc.def
