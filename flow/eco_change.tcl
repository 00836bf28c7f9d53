source flow/settings.tcl
source flow/eco_settings.tcl
set ::clock_tree_built 1
open_scenes $eco_build/start/scc.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reports $eco_build/change
set held [hold_start_cells]
puts "eco change: $held cells of release 1.1 held"

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# nets that carry one signal: the net itself and every net behind non-inverting buffers, clocks excepted
proc signal_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $nets
}

proc nearest_net {nets place} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set at [list [$box xMin] [$box yMin]]
    } else {
      set at [location [$driver getInst]]
    }
    set gap [distance $at $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

# the patch: new cells and nets, their pins, the existing signals that they read, and the changed registers
set patch_file $eco_build/compare/patch.txt
set input [open $patch_file]
set records [lmap line [split [string trim [read $input]] "\n"] {split $line " "}]
close $input

set new_cells {}
set new_registers {}
set new_nets {}
set boundary {}
set rewired {}
set touched {}
foreach record $records {
  lassign $record kind first second third
  switch $kind {
    cell {
      set master $second
      if {[regexp {^(DFFHQNx\d+)(_ASAP7_75t_\w+)$} $master -> flop suffix]} {
        set master "[dict get $scan_flop_map $flop]$suffix"
        set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $first]]
        lappend new_registers $inst
      } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $first]]
      }
      if {$inst eq "NULL"} {
        error "cannot create $first ($master)"
      }
      dict set new_cells $first $inst
    }
    net {
      dict set new_nets $first [odb::dbNet_create $block [odb_name $first]]
    }
    pin {
      [[dict get $new_cells $first] findITerm $second] connect [dict get $new_nets $third]
    }
    input {
      dict set boundary $first [lrange $record 2 end]
    }
    rewire {
      set inst [find_cell $first]
      set iterm [$inst findITerm $second]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend rewired $old
        lappend touched [$old getName]
      }
      $iterm disconnect
      $iterm connect [dict get $new_nets $third]
    }
    clock {
    }
    remove {
      error "the patch removes register $first, which this ECO does not expect"
    }
    default {
      error "unknown patch record: $record"
    }
  }
}
puts "eco change: [dict size $new_cells] cells, [llength $new_registers] of them registers, [dict size $new_nets] nets,\
  [llength $rewired] register inputs rewired"

# new registers beside the registers whose clock leaves they share
proc family_of {inst} {
  foreach {pattern sibling} $::eco_clock_families {
    if {[string match [odb_name $pattern] [$inst getName]]} {
      return $sibling
    }
  }
  error "[$inst getName] belongs to no clock family"
}

set families {}
foreach inst $new_registers {
  dict lappend families [family_of $inst] $inst
}
dict for {sibling members} $families {
  set siblings {}
  foreach inst [$block getInsts] {
    if {[string match [odb_name $sibling] [$inst getName]] && [lsearch -exact $new_registers $inst] < 0} {
      lappend siblings $inst
    }
  }
  if {[llength $siblings] == 0} {
    error "no register of release 1.1 matches $sibling"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $siblings {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $siblings]}]
  set y [expr {$sum_y / [llength $siblings]}]
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  dict set family_siblings $sibling $siblings
}

# every other new cell at the mean of the new cells and changed registers that it connects to, in a few passes.
# Existing signals do not pull: a reset or an enable read at the far end of its buffer tree would draw the cone
# into the band (run 1 of the ECO put a multiplexer of the snapshot registers in a channel of the region table).
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lappend places [location $neighbour]
      }
    }
  }
  return $places
}

set logic [lmap inst [dict values $new_cells] {
  if {[lsearch -exact $new_registers $inst] >= 0} continue
  set inst
}]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $logic {
    set places [connected_places $inst]
    if {[llength $places] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}

# existing signals: each load takes the net of that signal nearest to it, so a reset or a register output
# with a buffer tree gains loads at its leaves, not at its root
set tie_index 0
dict for {name source} $boundary {
  lassign $source kind argument pin
  set placeholder [dict get $new_nets $name]
  set loads [$placeholder getITerms]
  switch $kind {
    register {
      set nets [signal_nets [[[find_cell $argument] findITerm QN] getNet]]
    }
    macro {
      set nets [signal_nets [[[find_cell $argument] findITerm $pin] getNet]]
    }
    port {
      set nets [signal_nets [[$block findBTerm $argument] getNet]]
      if {[llength $nets] > 1} {
        set nets [lrange $nets 1 end]
      }
    }
    const {
      set nets {}
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    if {$kind eq "const"} {
      set tie [odb::dbInst_create $block [$db findMaster [expr {$argument ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] \
        eco_tie_$tie_index]
      set net [odb::dbNet_create $block eco_tie_net_$tie_index]
      [$tie findITerm [expr {$argument ? "H" : "L"}]] connect $net
      $tie setLocation {*}[location [$iterm getInst]]
      $tie setPlacementStatus PLACED
      dict set new_cells eco_tie_$tie_index $tie
      incr tie_index
    } else {
      set net [nearest_net $nets [location [$iterm getInst]]]
      lappend touched [$net getName]
    }
    $iterm connect $net
  }
  odb::dbNet_destroy $placeholder
  dict unset new_nets $name
}

# dead logic of the changed registers: a cell of release 1.1 whose outputs nothing reads any more
set removed {}
set pending [lmap net $rewired {$net getName}]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set read 1
    }
  }
  if {$read} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} {
      error "[$inst getName] drives nothing after the patch, but is not logic"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  set touched [lsearch -all -inline -not -exact $touched $name]
  odb::dbNet_destroy $net
}
set output [open $reports/removed.txt w]
puts $output [join $removed "\n"]
close $output
puts "eco change: [llength $removed] cells of release 1.1 removed as dead logic"

# clocks: a leaf buffer beside a leaf of the sibling registers, on the same parent net, for each group of new
# registers. A copy of a unit's clock gate would stop them while that unit idles. The upper counter bits, which end
# the incrementers' carry paths, take their leaves behind two more buffers, so they capture later by their delay.
proc hang_leaves {members parent leaf} {
  global block eco_leaf_sinks new_cells touched leaf_index
  for {set start 0} {$start < [llength $members]} {incr start $eco_leaf_sinks} {
    set buffer [odb::dbInst_create $block [$leaf getMaster] eco_clock_leaf_$leaf_index]
    set net [odb::dbNet_create $block eco_clock_leaf_net_$leaf_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[location $leaf]
    $buffer setPlacementStatus PLACED
    foreach inst [lrange $members $start [expr {$start + $eco_leaf_sinks - 1}]] {
      [$inst findITerm CLK] connect $net
    }
    dict set new_cells eco_clock_leaf_$leaf_index $buffer
    lappend touched [$parent getName]
    puts "eco change: clock leaf eco_clock_leaf_$leaf_index beside [$leaf getName] on [$parent getName],\
      [llength $members] registers in its group"
    incr leaf_index
  }
}

set leaf_index 0
set delay_index 0
dict for {sibling members} $families {
  set leaves {}
  foreach inst [dict get $family_siblings $sibling] {
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    dict incr leaves [$leaf getInst]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set parent [[$leaf findITerm A] getNet]
  set early {}
  set late {}
  foreach inst $members {
    if {[regexp $eco_late_registers [$inst getName]]} {
      lappend late $inst
    } else {
      lappend early $inst
    }
  }
  hang_leaves $early $parent $leaf
  if {[llength $late] > 0} {
    set delayed $parent
    for {set stage 0} {$stage < $eco_clock_delay_stages} {incr stage} {
      set delay [odb::dbInst_create $block [$db findMaster $eco_clock_delay_cell] eco_clock_delay_$delay_index]
      set net [odb::dbNet_create $block eco_clock_delay_net_$delay_index]
      $net setSigType CLOCK
      [$delay findITerm A] connect $delayed
      [$delay findITerm Y] connect $net
      $delay setLocation {*}[location $leaf]
      $delay setPlacementStatus PLACED
      dict set new_cells eco_clock_delay_$delay_index $delay
      lappend touched [$delayed getName]
      set delayed $net
      incr delay_index
    }
    hang_leaves $late $delayed $leaf
  }
}

# scan: each chain traced back from its scan output, then every new register stitched in after a register of the
# same clock parent, so the chain keeps its order by falling clock arrival, on the chain that is shortest so far
set chain_of {}
set scan_level_count {}
set next_entry {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set entry [$block findBTerm "scan_out\[$chain\]"]
  set shared 0
  set net [$entry getNet]
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      dict set chain_of $inst $chain
      dict set next_entry $inst $entry
      set entry [$inst findITerm SI]
      set shared 0
      incr count
      set net [$entry getNet]
      continue
    }
    # a buffer on the link moves with it only while it drives the link alone; one that also drives logic stays
    # with the register before it
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      set shared 1
    }
    if {!$shared} {
      set entry [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set lengths $chain $count
}

proc clock_parent {inst} {
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  [[$leaf getInst] findITerm A] getNet
}

# the chained registers below a clock net, through its buffers
proc chained_below {net} {
  global chain_of below_cache
  if {[dict exists $below_cache [$net getName]]} {
    return [dict get $below_cache [$net getName]]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $chain_of $inst]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chained_below $output]
      }
    }
  }
  dict set below_cache [$net getName] $found
  return $found
}

# a new register goes after a register of its own clock parent; where those chains are already the longest, after
# one of the next level up, at most three levels, which keeps the chains within one register of each other
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set scan_levels 3
foreach inst $new_registers {
  set below_cache {}
  set shortest [lindex [lsort -integer [dict values $lengths]] 0]
  set net [clock_parent $inst]
  set best ""
  for {set level 1} {$level <= $scan_levels} {incr level} {
    foreach candidate [chained_below $net] {
      set chain [dict get $chain_of $candidate]
      set key [list [dict get $lengths $chain] [distance [location $candidate] [location $inst]]]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $candidate
        set best_key $key
      }
    }
    if {$best ne "" && [lindex $best_key 0] <= $shortest + 1} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr scan_level_count [expr {min($level, $scan_levels)}]
  if {$best eq ""} {
    error "no chained register shares the clock parent of [$inst getName]"
  }
  set chain [dict get $chain_of $best]
  set entry [dict get $next_entry $best]
  set link [[$best findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_qn"]
    [$inst findITerm QN] connect $output
  }
  $entry disconnect
  $entry connect $output
  [$inst findITerm SI] connect $link
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  lappend touched [$link getName] [$enable getName]
  dict set chain_of $inst $chain
  dict set next_entry $inst $entry
  dict set next_entry $best [$inst findITerm SI]
  dict incr lengths $chain
}
set output [open $reports/chains.txt w]
dict for {chain count} $lengths {
  puts $output "chain $chain $count"
}
close $output
puts "eco change: chain lengths [lsort -integer [dict values $lengths]], new registers by clock level [dict get $scan_level_count]"

# supplies, then the new cells legalized around the held ones
connect_supplies
detailed_placement
check_placement
set output [open $reports/placed.txt w]
foreach inst [dict values $new_cells] {
  lassign [location $inst] x y
  puts $output [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
close $output

# repair of slew, capacitance, fanout and wire length on the new cells and nets alone: every cell and net of
# release 1.1 is out of its reach, so it buffers only new nets and resizes only new cells
set new_insts [dict values $new_cells]
set new_inst_names {}
foreach inst $new_insts {
  dict set new_inst_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $new_inst_names [$inst getName]]}]
}
set new_net_names {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set new_net_names [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr {![dict exists $new_net_names $name] || [$net getSigType] in {POWER GROUND CLOCK}}]
}

estimate_parasitics -placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design_rules

# setup of the new paths. The repair reads placement estimates for every net, which put release 1.1's own worst
# ends about 36 ps short where its extraction has them met; those ends are out of its reach and stay as they are. It
# may not touch the clock tree, and a net whose wire it cut is routed again by the route stage.
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
foreach name $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    lappend touched $name
    puts "eco change: repair cut the wire of $name"
  }
}
# the new cells that are left after repair, which also takes out buffers of its own
set new_insts {}
set repeaters {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repeaters $inst
    lappend new_insts $inst
  } elseif {[dict exists $new_inst_names [$inst getName]]} {
    lappend new_insts $inst
  }
}
detailed_placement
check_placement
puts "eco change: [llength $repeaters] buffers inserted by repair on new nets"
report_worst_slack -max

# the new nets that run far, with their repeaters and slew, for the run record
estimate_parasitics -placement
set output [open $reports/long_nets.txt w]
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set new_net_names [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $new_net_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$span >= $eco_repeater_length} {
    puts $output [format "%s %.1f um %d pins" [$net getName] $span [llength [$net getITerms]]]
  }
}
close $output

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
release_start_cells

# nets whose wires the route stage destroys and routes again
set output [open $reports/touched.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $output $name
  }
}
close $output
set output [open $reports/cells.txt w]
foreach inst $new_insts {
  puts $output "[$inst getName] [[$inst getMaster] getName]"
}
close $output
puts "eco change: [llength $new_insts] cells added, [llength $removed] removed"

report_modes $reports
write_db $eco_build/change/scc.odb
write_def $eco_build/change/scc.def
