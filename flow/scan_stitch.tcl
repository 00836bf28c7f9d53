source flow/settings.tcl
open_stage $build/global_place/scc.odb $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc sta_pin {inst pin} {
  get_pins [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} "[$inst getName]/$pin"]
}

proc in_clock {inst clock} {
  expr {$clock in [get_name [get_property [sta_pin $inst CLK] clocks]]}
}

# a chain may neither start nor end on a first synchronizer stage or outside the core clock
proc fits_chain_end {inst} {
  global synchronizer_first_stage scan_clock
  expr {![regexp $synchronizer_first_stage [$inst getName]] && [in_clock $inst $scan_clock]}
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# each chain enters and leaves through core flops next to its ports, so the port paths stay short
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set corner_x [lindex [pin_place "scan_in\[0\]"] 0]
set corner_y [lindex [pin_place "scan_in\[0\]"] 1]
set by_distance [lmap inst $scan_flops {
  lassign [$inst getLocation] x y
  list [expr {abs($x - $corner_x) + abs($y - $corner_y)}] $inst
}]
set terminals {}
foreach item [lsort -integer -index 0 $by_distance] {
  set inst [lindex $item 1]
  if {[fits_chain_end $inst]} {
    lappend terminals $inst
    if {[llength $terminals] == 2 * $scan_chains} {
      break
    }
  }
}

set ends {}
foreach port {scan_in scan_out} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [pin_place "$port\[$chain\]"] pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach inst $terminals {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict set ends $port $chain [lindex $terminals $best]
    set terminals [lreplace $terminals $best $best]
  }
}
set reserved [concat [dict values [dict get $ends scan_in]] [dict values [dict get $ends scan_out]]]

# the rest in a serpentine over horizontal bands, cut into equal segments
set band [expr {round($serpentine_band * $dbu)}]
set keyed {}
foreach inst $scan_flops {
  if {$inst in $reserved} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
set count [llength $flops]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  lappend chains [concat [dict get $ends scan_in $chain] [lrange $flops $first $last] [dict get $ends scan_out $chain]]
}

# the tie that held a scan output low goes once nothing reads it, with the buffers that placement put behind it
proc remove_unread_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread_tie $input
    }
  }
  odb::dbNet_destroy $net
}

# stitch scan_in, QN to SI, scan_out
set chain 0
foreach members $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unread_tie $tied
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr chain
}

# timing-driven global placement buffers the scan_en net on its own, so those buffers are removed and every load
# goes back on the port net before the tree below is built
set enable [[$block findBTerm $scan_enable_port] getNet]
set removed 0
set pending [list $enable 0]
set loads {}
set empty_nets {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend pending $output [expr {$kind eq "INV" ? !$inverted : $inverted}]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && $output ne $enable} {
        lappend empty_nets $output
      }
      incr removed
    } else {
      if {$inverted} {
        error "[$inst getName] takes scan_en through an odd number of inverters"
      }
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable
}
foreach net [lsort -unique [lmap net $empty_nets {$net getName}]] {
  odb::dbNet_destroy [$block findNet $net]
}
puts "scan enable: $removed placement buffers removed, [llength $loads] loads back on $scan_enable_port"

# scan_en tree: leaf buffers by tile, trunk buffers by region
set tile [expr {round($scan_enable_tile * $dbu)}]
set region [expr {round($scan_enable_region * $dbu)}]
set groups {}
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
}

proc place_buffer {master name input output loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set trunks {}
set leaf 0
dict for {key loads} $groups {
  for {set start 0} {$start < [llength $loads]} {incr start $scan_enable_leaf_loads} {
    set chunk [lrange $loads $start [expr {$start + $scan_enable_leaf_loads - 1}]]
    set net [odb::dbNet_create $block "scan_enable_leaf_$leaf"]
    set buffer [place_buffer $scan_enable_leaf_buffer "scan_enable_leaf_buffer_$leaf" $enable $net $chunk]
    lassign [$buffer getLocation] x y
    dict lappend trunks [list [expr {$x / $region}] [expr {$y / $region}]] [$buffer findITerm A]
    incr leaf
  }
}
set trunk 0
dict for {key inputs} $trunks {
  set net [odb::dbNet_create $block "scan_enable_trunk_$trunk"]
  place_buffer $scan_enable_trunk_buffer "scan_enable_trunk_buffer_$trunk" $enable $net $inputs
  incr trunk
}
puts "scan enable: $leaf leaf and $trunk trunk buffers"
connect_supplies

write_db $build/scan_stitch/scc.odb
write_def $build/scan_stitch/scc.def
