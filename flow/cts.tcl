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
    lappend memory_gates [list $iterm $gate [$unit getInst]]
    [$gate findITerm CLK] disconnect
  }
}
puts "clock tree: [llength $memory_gates] memory clock gates held off the tree"

# multiplexer and root buffer at the clk pin, with nothing on the pin net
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
set root [new_cell $clock_root_buffer clock_root [expr {$pin_x + 2.0}] $y0]
set arms_net [new_net clock_arms]
[$root findITerm Y] connect $arms_net

set hand_cells [list $multiplexer $root]
set trunk_nets [list $arms_net]

# arms: both start at the root buffer and turn at the channel between the engine columns. North repeaters
# may stand only at tile edges, where the histogram banks leave the channel free, and east repeaters only in the
# band's channels; each arm takes the furthest such place within a repeater spacing of the last.
set trunk_x [expr {[dict get $plan x0] + $engine_width}]
set low_y [expr {$y0 + $arm_height}]
set tiles_bottom [expr {$y0 + $control_height}]
set tiles_top [expr {[dict get $plan y1] - $top_strip}]
set tile_height [expr {($tiles_top - $tiles_bottom) / $engines_per_column}]
set north_places [list [list $trunk_x $low_y]]
for {set row 0} {$row <= $engines_per_column} {incr row} {
  lappend north_places [list $trunk_x [expr {$tiles_bottom + $row * $tile_height}]]
}
set arms [dict create \
  north [concat $north_places [list [list $trunk_x [expr {$tiles_top + $top_strip / 2}]]]] \
  east [concat [list [list $trunk_x $low_y]] [lmap channel [dict get $plan channels] {list $channel $low_y}] \
    [list [list [expr {[dict get $plan x1] - $output_strip / 2}] $low_y]]]]

set trunk_rule [lindex $trunk_ndr 0]
create_ndr -name $trunk_rule {*}[lrange $trunk_ndr 1 end]
set segments {}
dict for {arm places} $arms {
  set feed $arms_net
  set from [list $pin_x $low_y]
  set last $from
  set index 1
  foreach place [lrange $places 0 end-1] next [lrange $places 1 end] {
    lassign $last last_x last_y
    lassign $next next_x next_y
    if {abs($next_x - $last_x) + abs($next_y - $last_y) <= $arm_spacing} {
      continue
    }
    lappend segments [list {*}$from {*}$place $feed]
    lassign $place x y
    set repeater [new_cell $trunk_buffer clock_${arm}_$index $x $y]
    [$repeater findITerm A] connect $feed
    set feed [new_net clock_${arm}_$index]
    [$repeater findITerm Y] connect $feed
    lappend hand_cells $repeater
    lappend trunk_nets $feed
    set from $place
    set last $place
    incr index
  }
  lappend segments [list {*}$from {*}[lindex $places end] $feed]
}
trunk_layers [lmap net $trunk_nets {$net getName}]
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "clock arms: [llength $segments] segments, [expr {[llength $trunk_nets] - 1}] repeaters of $trunk_buffer"

# the nearest point of the arms to a place, and the net there
proc arm_point {segments x y} {
  set best ""
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 net
    set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list $px $py $net $distance]
    }
  }
  return $best
}

# sink groups by region: the free registers of a region, and each register gate copied by region
set free {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lassign [inst_center $inst] x y
    dict lappend free [region_of $regions $x $y] $iterm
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

# a group: region, the pin on the region's spur, the nets that the tree builder grows, a name
set groups {}
set tree_nets {}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      dict lappend members [region_of $regions $x $y] $iterm
    }
  }
  set sizes [lsort -integer -decreasing -index 1 [lmap {region pins} $members {list $region [llength $pins]}]]
  set home [lindex $sizes 0 0]
  # a region's share larger than a leaf tree serves well is cut at the median of its longer side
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
      place_cell $copy $x $y
      set net $gated
    } else {
      set suffix [expr {$index == 0 ? $region : "${region}_$index"}]
      set copy [new_cell [[$gate getMaster] getName] "[$gate getName]_$suffix" $x $y]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net "[$gated getName]_$suffix"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy swapMaster [[ord::get_db] findMaster $register_gate_cell]
    [$copy findITerm CLK] disconnect
    lappend groups [dict create region $region roots [list [$copy findITerm CLK]] name [$copy getName] x $x y $y]
  }
}
dict for {region pins} $free {
  lassign [centroid $pins] x y
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend groups [dict create region $region roots $pins name clock_free_$region x $x y $y]
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "[[$iterm getInst] getName] is still on the multiplexer's output"
  }
}
[$root findITerm A] connect $root_net
puts "clock groups: [llength $gates] register gates and $copies copies by region, [dict size $free] groups of free registers"

# one tap a region on the arm point nearest the region's groups. A far region gets a hub at the centre of its
# groups, so that the spur is one wire and the groups hang on short ones.
set taps {}
set chains {}
set spur_nets {}
foreach group $groups {
  dict lappend members_of [dict get $group region] $group
}
dict for {region members} $members_of {
  set sum_x 0.0
  set sum_y 0.0
  foreach group $members {
    set sum_x [expr {$sum_x + [dict get $group x]}]
    set sum_y [expr {$sum_y + [dict get $group y]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lassign [arm_point $segments $x $y] tap_x tap_y feed distance
  set tap [new_cell [expr {$distance > $hub_distance ? $hub_buffer : $tap_buffer}] clock_tap_$region $tap_x $tap_y]
  [$tap findITerm A] connect $feed
  set spur [new_net clock_spur_$region]
  [$tap findITerm Y] connect $spur
  lappend hand_cells $tap
  lappend spur_nets [$spur getName]
  set local $spur
  if {$distance > $hub_distance} {
    set hub [new_cell $hub_buffer clock_hub_$region $x $y]
    [$hub findITerm A] connect $spur
    set local [new_net clock_hub_$region]
    [$hub findITerm Y] connect $local
    lappend hand_cells $hub
  }
  foreach group $members {
    foreach root [dict get $group roots] {
      $root connect $local
    }
  }
  lappend tree_nets $local
  dict set taps $region $local
  dict set chains $region [dict create net $local nets [list $local] x $x y $y cells 0]
}
trunk_layers $spur_nets
puts "clock taps: [dict size $taps] regions"

# ring_clk keeps a tree of its own from its multiplexer, which stands at the ring_clk pin
set ring_port [$block findBTerm $ring_clock_port_name]
set ring_multiplexers [lsort -unique [lmap iterm [[$ring_port getNet] getITerms] {$iterm getInst}]]
if {[llength $ring_multiplexers] != 1} {
  error "the ring_clk pin feeds [llength $ring_multiplexers] cells, not one clock multiplexer"
}
set ring_multiplexer [lindex $ring_multiplexers 0]
set ring_box [$ring_port getBBox]
low_vt $ring_multiplexer
place_cell $ring_multiplexer [to_um [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]] $y0
set ring_net ""
foreach iterm [$ring_multiplexer getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set ring_net [$iterm getNet]
  }
}
lappend hand_cells $ring_multiplexer
lappend tree_nets $ring_net

# the ring tree is balanced with the regions, since capture clocks both trees from scan_clk and times hold between
# them
lassign [inst_center $ring_multiplexer] ring_x ring_y
dict set regions ring [dict get $regions control]
dict set chains ring [dict create net $ring_net nets [list $ring_net] x $ring_x y [expr {$ring_y + $control_height / 2}] cells 0]
lappend groups [dict create region ring roots [lmap iterm [$ring_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
  name ring x $ring_x y $ring_y]

# leaf trees below each group
set_wire_rc -clock -layer $clock_wire_layer
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $clock_tree_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $leaf_sinks

# registers below a net, through buffers and gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

proc arrivals {iterms side} {
  lmap iterm $iterms {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_${side}_rise]
    if {$arrival eq ""} {
      error "no clock arrival at [[$iterm getInst] getName]"
    }
    set arrival
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# a delay cell more ahead of all groups of a region. The region gets a driver of its own first, and the cells go
# in front of it, each placed a detour from the last, so that the chain's wire grows with its cells as the arms'
# wire does and the region keeps its place at the fast corner too.
proc lengthen_region {region master} {
  global chains groups hand_cells region_detour regions hub_buffer
  set chain [dict get $chains $region]
  set count [dict get $chain cells]
  set x [dict get $chain x]
  set y [dict get $chain y]
  if {![dict exists $chain driver]} {
    set local [dict get $chain net]
    set driver [new_cell $hub_buffer clock_region_$region $x $y]
    set net [new_net clock_region_$region]
    foreach iterm [$local getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$driver findITerm A] connect $local
    [$driver findITerm Y] connect $net
    dict set chain driver $driver
    lappend hand_cells $driver
  }
  if {$master eq ""} {
    dict set chains $region $chain
    return
  }
  set driver [dict get $chain driver]
  set input [$driver findITerm A]
  set feed [$input getNet]
  lassign [dict get $regions $region] left bottom right top
  if {$count % 2 == 0} {
    set x [expr {$x + $region_detour <= $right ? $x + $region_detour : $x - $region_detour}]
  }
  set delay [new_cell $master clock_region_${region}_$count $x $y]
  set net [new_net clock_region_${region}_$count]
  $input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $input connect $net
  dict set chain cells [expr {$count + 1}]
  dict lappend chain nets $net
  dict set chains $region $chain
  lappend hand_cells $delay
}

set group_sinks {}
foreach group $groups {
  set sinks {}
  foreach root [dict get $group roots] {
    set inst [$root getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $root
    }
  }
  lappend group_sinks $sinks
}

# regions balanced on the mean of their registers at the slow corner. A round adds the cells that the last round's
# delay per cell says are missing, less a share, so that no region passes the latest.
proc balance {kind keys means added command masters steps} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set counts [lmap master $masters {expr 0}]
  foreach key $keys {
    set behind [expr {$::balance_share * ($latest - [dict get $means $key]) - $::balance_margin}]
    set cells 0
    foreach master $masters step $steps kind_index [lsearch -all $masters *] {
      set count [expr {int($behind / $step)}]
      for {set index 0} {$index < $count} {incr index} {
        {*}$command $key $master
      }
      set behind [expr {$behind - $count * $step}]
      lset counts $kind_index [expr {[lindex $counts $kind_index] + $count}]
      dict set added $key $master $count
    }
  }
  puts [format "clock balance of %s: means %.1f to %.1f ps, cells %s at %s ps" $kind \
    [tcl::mathfunc::min {*}[dict values $means]] $latest [join [lmap master $masters count $counts {list $count $master}] ", "] \
    [join [lmap step $steps {format %.1f $step}] ", "]]
  return $added
}

# the delay that a cell of each kind added in the last round, from the keys that took cells of that kind alone
proc next_steps {masters steps before after added} {
  lmap master $masters step $steps {
    set rates {}
    dict for {key cells} $added {
      set others 0
      dict for {other count} $cells {
        if {$other ne $master} {
          incr others $count
        }
      }
      set count [expr {[dict exists $cells $master] ? [dict get $cells $master] : 0}]
      if {$count > 0 && $others == 0} {
        lappend rates [expr {([dict get $after $key] - [dict get $before $key]) / $count}]
      }
    }
    expr {[llength $rates] ? [lindex [lsort -real $rates] [expr {[llength $rates] / 2}]] : $step}
  }
}

proc region_means {} {
  global groups group_sinks
  set values {}
  foreach group $groups sinks $group_sinks {
    dict lappend values [dict get $group region] {*}[arrivals $sinks max]
  }
  set means {}
  dict for {region list} $values {
    dict set means $region [mean $list]
  }
  return $means
}

set_mode func
estimate_parasitics -placement
set means [region_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {region region_mean} $means {
  if {$latest - $region_mean > $region_driver_least} {
    lengthen_region $region ""
  }
}
estimate_parasitics -placement
set means [region_means]
set masters [list $coarse_delay_cell $fine_delay_cell]
set steps [list $coarse_delay $fine_delay]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set added [balance regions [dict keys $means] $means {} lengthen_region $masters $steps]
  estimate_parasitics -placement
  set after [region_means]
  set steps [next_steps $masters $steps $means $after $added]
  set means $after
}
dict for {region region_mean} $means {
  puts [format "clock region %s: mean register arrival %.1f ps at the slow corner, %d delay cells" $region $region_mean \
    [dict get $chains $region cells]]
}

# memories clocked ahead of the registers: a copy of the unit's gate on its region's delay chain, at the cell of the
# chain that brings it closest to the amount planned for its memory group at the fast corner. The regions are
# balanced, so the registers' mean stands for those that launch into the memory.
set memory_copies {}
foreach item $memory_gates {
  lassign $item iterm gate unit
  lassign [iterm_center $iterm] x y
  set region [region_of $regions $x $y]
  if {![dict exists $chains $region]} {
    error "memory [[$iterm getInst] getName] lies in $region, which has no tap"
  }
  set group [memory_group [$iterm getInst]]
  set key [list [$unit getName] $region $group]
  if {$group in $memory_shared_groups} {
    set key [list [$unit getName] $group]
  }
  if {![dict exists $memory_copies $key]} {
    set copy [new_cell $memory_copy_cell "[$unit getName]_${group}_$region" $x $y]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$unit findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [lindex [dict get $chains $region nets] 0]
    set net [new_net "[[[$unit findITerm GCLK] getNet] getName]_${group}_$region"]
    [$copy findITerm GCLK] connect $net
    set planned [dict get $memory_ahead $group]
    dict set memory_copies $key [dict create copy $copy region $region position 0 planned $planned pins {}]
    lappend hand_cells $copy
  }
  set entry [dict get $memory_copies $key]
  $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
  [$gate findITerm CLK] connect [[[dict get $entry copy] findITerm GCLK] getNet]
  place_cell $gate $x $y
  lappend hand_cells $gate
  dict lappend entry pins $iterm
  dict set memory_copies $key $entry
}
connect_supplies
detailed_placement

set all_sinks [concat {*}$group_sinks]
proc ahead {entry} {
  global all_sinks
  set memory [mean [lmap iterm [dict get $entry pins] {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise
  }]]
  expr {[mean [arrivals $all_sinks min]] - $memory}
}
for {set round 0} {$round < $memory_rounds} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {key entry} $memory_copies {
    set nets [dict get $chains [dict get $entry region] nets]
    set position [dict get $entry position]
    if {[ahead $entry] <= [dict get $entry planned] + $memory_ahead_tolerance} {
      continue
    }
    set clock [[dict get $entry copy] findITerm CLK]
    set feed [$clock getNet]
    $clock disconnect
    if {$position + 1 < [llength $nets]} {
      $clock connect [lindex $nets [incr position]]
      dict set memory_copies $key position $position
    } else {
      # past the end of the chain, a cell of its own
      lassign [inst_center [dict get $entry copy]] x y
      set name "clock_memory_[string map {\\ {} [ _ ] _ . _} [[dict get $entry copy] getName]]_$round"
      set delay [new_cell $fine_delay_cell $name $x $y]
      set net [new_net $name]
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      $clock connect $net
      lappend hand_cells $delay
    }
    incr moved
  }
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
dict for {key entry} $memory_copies {
  puts [format "memory clock: %s in %s, %d memories, %.1f ps ahead of the registers' mean at the fast corner, %.1f planned" \
    [[dict get $entry copy] getName] [dict get $entry region] [llength [dict get $entry pins]] [ahead $entry] [dict get $entry planned]]
}

foreach cell $hand_cells {
  $cell setDoNotTouch 1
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
