source flow/settings.tcl
source flow/clock_plan.tcl
open_scenes $build/place/scc.odb
set block [ord::get_db_block]
set reports $build/cts
file mkdir $reports

# each memory clock pin has a clock gate of its own, which waits off the tree with the gate of its unit noted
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
    set unit [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$unit eq "NULL" || ![string match ICG* [[[$unit getInst] getMaster] getName]]} {
      error "memory clock gate [$gate getName] is not behind a unit clock gate"
    }
    # the gate is clocked ahead of the registers, so it must clock the memory alone
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && $load ne $iterm} {
        error "memory clock gate [$gate getName] also clocks [[$load getInst] getName]"
      }
    }
    lappend memory_gates [list $iterm $gate [$unit getInst]]
    [$gate findITerm CLK] disconnect
  }
}
puts "clock tree: [llength $memory_gates] memory clock gates held off the tree"

# clock multiplexer at the clk pin, with nothing on the pin net
set plan [floorplan_quantities]
set regions [sink_regions $plan]
set clock_port [$block findBTerm $clock_port_name]
set pin_net [$clock_port getNet]
set multiplexers [lsort -unique [lmap iterm [$pin_net getITerms] {$iterm getInst}]]
if {[llength $multiplexers] != 1} {
  error "the clk pin feeds [llength $multiplexers] cells, not one clock multiplexer"
}
set multiplexer [lindex $multiplexers 0]
set root_net ""
foreach iterm [$multiplexer getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set root_net [$iterm getNet]
  }
}
set pin_box [$clock_port getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set y0 [dict get $plan y0]
place_cell $multiplexer $pin_x $y0
low_vt $multiplexer
set hand_cells [list $multiplexer]

# register gates copied by region: each copy stands at the centre of its registers, and a region's share larger than
# a leaf tree serves well is cut at the median of its longer side
set gates {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set gate_copies {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      dict lappend members [region_of $regions $x $y] $iterm
    }
  }
  set home [lindex [lsort -integer -decreasing -index 1 [lmap {region pins} $members {list $region [llength $pins]}]] 0 0]
  set parts {}
  dict for {region pins} $members {
    set pending [list $pins]
    set index 0
    while {[llength $pending]} {
      set pending [lassign $pending part]
      if {[llength $part] <= $gate_group_most} {
        lappend parts [list $region $index $part]
        incr index
        continue
      }
      set xs [lmap iterm $part {lindex [inst_center [$iterm getInst]] 0}]
      set ys [lmap iterm $part {lindex [inst_center [$iterm getInst]] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -real -index 1 [lmap iterm $part {list $iterm [lindex [inst_center [$iterm getInst]] $axis]}]]
      set half [expr {[llength $sorted] / 2}]
      lappend pending [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] \
        [lmap item [lrange $sorted $half end] {lindex $item 0}]
    }
  }
  foreach part $parts {
    lassign $part region index pins
    lassign [centroid $pins] x y
    if {$region eq $home && $index == 0} {
      set copy $gate
    } else {
      set suffix [expr {$index == 0 ? $region : "${region}_$index"}]
      set copy [new_cell [[$gate getMaster] getName] "[$gate getName]_$suffix" $x $y]
      foreach pin {ENA SE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net "[$gated getName]_$suffix"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_cell $copy $x $y
    $copy swapMaster [[ord::get_db] findMaster $register_gate_cell]
    dict lappend gate_copies [$gate getName] $copy
  }
}
puts "clock gates: [llength $gates] register gates in [llength [concat {*}[dict values $gate_copies]]] copies by region"

# ring_clk's multiplexer at its pin as well
set ring_port [$block findBTerm $ring_clock_port_name]
set ring_multiplexers [lsort -unique [lmap iterm [[$ring_port getNet] getITerms] {$iterm getInst}]]
if {[llength $ring_multiplexers] != 1} {
  error "the ring_clk pin feeds [llength $ring_multiplexers] cells, not one clock multiplexer"
}
set ring_multiplexer [lindex $ring_multiplexers 0]
set ring_box [$ring_port getBBox]
low_vt $ring_multiplexer
place_cell $ring_multiplexer [to_um [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]] $y0
lappend hand_cells $ring_multiplexer
foreach cell $hand_cells {
  $cell setDoNotTouch 1
}

# trees
set_wire_rc -clock -layer $clock_wire_layer
detailed_placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# memories clocked ahead of the registers: each memory gate stands at its clock pin and takes its clock from the
# tree of its unit's gate, on the leaf nearest to it or some levels above it, whichever brings it closest to the
# amount planned for its memory group at the fast corner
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

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set memory_gate_master [[ord::get_db] findMaster $memory_gate_cell]
set attachments {}
foreach item $memory_gates {
  lassign $item iterm gate unit
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance 0
  foreach copy [dict get $gate_copies [$unit getName]] {
    foreach leaf [leaf_nets [[$copy findITerm GCLK] getNet]] {
      set driver [$leaf getFirstOutput]
      lassign [inst_center [$driver getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }

  # the nets from that leaf up to the unit gate's output, then on from the gate's clock up to the multiplexer, where
  # the memory gate needs a copy of its unit's gate ahead of it
  set path {}
  set net $best
  set gated 1
  while {$net ne "NULL"} {
    lappend path [list $net $gated]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_tree_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$gated && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      set gated 0
      set unit_copy $inst
    } else {
      break
    }
  }
  $gate swapMaster $memory_gate_master
  place_cell $gate $x $y
  set level 0
  [$gate findITerm CLK] connect [lindex $path 0 0]
  lappend attachments [dict create iterm $iterm gate $gate unit $unit_copy path $path level $level copy "" \
    planned [dict get $memory_ahead [memory_group [$iterm getInst]]]]
}

# a memory gate on a level of the path, through a copy of its unit's gate where the level lies above that gate
proc attach {index level} {
  global attachments hand_cells
  set attachment [lindex $attachments $index]
  lassign [lindex [dict get $attachment path] $level] net gated
  set clock [[dict get $attachment gate] findITerm CLK]
  set copy [dict get $attachment copy]
  if {$gated} {
    $clock disconnect
    $clock connect $net
    if {$copy ne ""} {
      odb::dbNet_destroy [[$copy findITerm GCLK] getNet]
      odb::dbInst_destroy $copy
      set copy ""
    }
  } else {
    if {$copy eq ""} {
      set unit [dict get $attachment unit]
      lassign [inst_center [dict get $attachment gate]] x y
      set name "[$unit getName]_[[[dict get $attachment iterm] getInst] getName]_[[[dict get $attachment iterm] getMTerm] getName]"
      set copy [new_cell $::register_gate_cell [string map {\\ {} [ _ ] _ . _} $name] $x $y]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$unit findITerm $pin] getNet]
      }
      set output [new_net "[$copy getName]_gclk"]
      [$copy findITerm GCLK] connect $output
      $clock disconnect
      $clock connect $output
    }
    set copy_clock [$copy findITerm CLK]
    $copy_clock disconnect
    $copy_clock connect $net
  }
  lset attachments $index [dict replace $attachment level $level copy $copy]
}

connect_supplies
detailed_placement

set registers {}
foreach pin [all_registers -clock $clock_port_name -clock_pins] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![string match ICG* [get_name $cell]] && ![string match fake* [get_name $cell]]} {
    lappend registers $pin
  }
}
proc ahead {attachment registers_mean} {
  set iterm [dict get $attachment iterm]
  set memory [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
  expr {$registers_mean - $memory}
}
for {set round 0} {$round < $memory_rounds} {incr round} {
  estimate_parasitics -placement
  set registers_mean [mean [lmap pin $registers {get_property $pin arrival_min_rise}]]
  set moved 0
  set index 0
  foreach attachment $attachments {
    set level [dict get $attachment level]
    set ahead [ahead $attachment $registers_mean]
    set planned [dict get $attachment planned]
    set path [dict get $attachment path]
    if {$ahead < $planned - $memory_ahead_tolerance && $level + 1 < [llength $path]} {
      incr level
    } elseif {$ahead > $planned + $memory_ahead_tolerance && $level > 0} {
      incr level -1
    } else {
      incr index
      continue
    }
    attach $index $level
    incr moved
    incr index
  }
  if {$moved == 0} {
    break
  }
}
# the find loop runs between the region-table macros, so they all take the clock of the first
set shared {}
set index 0
foreach attachment $attachments {
  set group [memory_group [[dict get $attachment iterm] getInst]]
  if {$group in $memory_shared_groups} {
    set clock [[dict get $attachment gate] findITerm CLK]
    if {![dict exists $shared $group]} {
      dict set shared $group [$clock getNet]
    } else {
      if {[dict get $attachment copy] ne ""} {
        set copy [dict get $attachment copy]
        odb::dbNet_destroy [[$copy findITerm GCLK] getNet]
        odb::dbInst_destroy $copy
        lset attachments $index [dict replace $attachment copy ""]
      }
      $clock disconnect
      $clock connect [dict get $shared $group]
    }
  }
  incr index
}

estimate_parasitics -placement
set registers_mean [mean [lmap pin $registers {get_property $pin arrival_min_rise}]]
foreach attachment $attachments {
  if {[dict get $attachment copy] ne ""} {
    lappend hand_cells [dict get $attachment copy]
  }
  set iterm [dict get $attachment iterm]
  puts [format "memory clock: %s/%s %d levels above its leaf, %.1f ps ahead of the registers' mean at the fast corner, %.1f planned" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [dict get $attachment level] [ahead $attachment $registers_mean] [dict get $attachment planned]]
}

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

# the leaves of a chain go from the latest clock to the earliest, so that each step from one leaf to the next has the
# capturing flop clocked no later than the launching one and needs no hold buffer for the skew between them
proc leaf_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

estimate_parasitics -placement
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
  set leaves {}
  dict for {leaf flops} $groups {
    lappend leaves [list $leaf [leaf_arrival [lindex $flops 0]]]
  }
  set order [list [lindex $members 0]]
  foreach leaf [lsort -real -decreasing -index 1 $leaves] {
    lappend order {*}[dict get $groups [lindex $leaf 0]]
  }
  lappend order [lindex $members end]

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
